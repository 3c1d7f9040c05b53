f01: flat timing, port budgets against the lanes' clock arrival
===============================================================

The project's flat timing of the routed top (each lane's own netlist and
parasitics under its instance) failed at func SS setup -5.5 ps
(``u_bridge.core_ready`` to ``rx3_ready``) and at FF hold -3.1 ps
(``cmd_queue`` and ``cmd_cid`` into ``u_cmdin``), while the top's sign-off
passed. Both paths lie wholly in the top, and their launch and capture
arrivals and data delays were the same in the flat session and in a session
of the top with the lanes' Liberty views. Only the register that the port
budgets count from differed::

   flat      u_lane1/u_cmd.u_records.storage[10][63]/CLK  1383.5  CRPR 22.9  -360.0  slack -5.5
   top only  u_chain.table_queue[9]/CLK                   1409.1  CRPR 61.0  -360.0  slack 58.2

The budgets count from the register nearest the mean clock arrival. In the
flat session that mean took in the lanes' 47,604 registers beside the top's
3,529, and it fell from 540.2 to 514.2 ps at SS (324.0 to 302.4 ps at FF),
because each lane's tree starts at the third level of the top's tree. Sign-off
reads the lanes as blocks and counts only the top's own registers, so the
check measured something else, and the miss was not silicon timing.

The check now cuts the lanes' clock entry while the constraints are read,
so the budgets take their reference from the top's own registers, and then
joins it again. It fails when a lane register is still clocked during the
read.

=========== ======== ======= =======
session     check    before  after
=========== ======== ======= =======
func SS     setup    -5.5    +11.3
shift SS    setup    +196.7  +170.3
func FF     hold     -3.1    +8.0
shift FF    hold     -3.1    +8.0
=========== ======== ======= =======

With a 100 ps shorter core clock the check still fails (func SS -88.7 ps).
The check reads the flow's parasitics, not sign-off's extraction, and it does
not judge setup at FF or hold at SS.
