r04: the lane to GDS
====================

``pve_lane`` from synthesis to GDS on the RTL of commit d573ab8 (in-flight
limits raised), with the flow of commit bb3bcf6. From the clock tree on,
every stage loads the slow and the fast corner and reads the SDC again with
the tree built.

============== ======= ==== ========= ====== ===== ====================================
stage          WNS ps  TNS  hold FF   cells  SLVT  note
============== ======= ==== ========= ====== ===== ====================================
synthesis                             38,202       5 macros
placement      +35.8   0    -         42,346 6.8%  ideal clocks
clock tree     +5.2    0    +9.5      47,074 7.5%  9,470 sinks, 8.5 ps skew
global route   +9.6    0    +10.1     48,002 10.2% overflow 0, tightest gcell 95%
detailed route +16.3   0    +8.0      48,002 10.2% router violations 0
finish         +16.3   0    +8.0                   every row filled, taps kept
ECO            +16.3   0    +9.0      48,254       252 hold buffers, route clean
============== ======= ==== ========= ====== ===== ====================================

Three faults stopped the first runs, each found in a report:

- Detailed routing stopped at once with 552 SRAM pins without an access
  point. The macros stood on the row grid and their M4 pins fell between M4
  tracks, so each macro is now moved to the nearest place where its pins lie
  on their tracks.
- The route then left 226 M4 spacing markers between the back-to-back banks,
  20 nm apart after snapping. The banks now stand 0.2 um apart.
- The first tree missed by 29.7 ps from ``lk_ready`` to the command client's
  entry counts, and left 12 slew misses on the inverters that repair built for
  ``scan_en``. A second slew repair after setup repair, and more area allowed
  per picosecond, cleared both on the later netlists.

Hold buffers: 33 + 4,125 at the tree and 16 + 701 at global route, the scan
shift paths included. The GDS keeps the cells as instances and uses the
platform's layer map.
