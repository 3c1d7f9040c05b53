r01: trial synthesis of both levels
===================================

Synthesis at the slow corner, with registers kept under their RTL names,
from the first complete RTL (lane at c545965, top at b40748f).

============ ======= ======== ==================================================
level        planned measured largest units
============ ======= ======== ==================================================
pve_lane     26,000  32,408   lane_cmd 13,597, lane_dly 5,091, lane_dcrc 2,938
pve_top own  17,000  21,672   top_cctx 8,703, top_xbar 5,600, top_evq 1,676
============ ======= ======== ==================================================

The top's own count at ``EVQ_DEPTH`` 8, 16 and 32 was 21,213, 21,672 and
23,105. The depth goes to 8, the value nearest the estimate, and the plan's
sizes are corrected to the measured ones. Most of the lane's excess is the
command client's per-PDU state, and most of the top's is the bank
controllers and the crossbar, as the review foresaw.

The synthesis estimate of the lane missed 909 ps by 5 ps at its port
``lk_valid``, which leaves a register directly; the lane's output budget was
left as derived. The top met with 3 ps.
