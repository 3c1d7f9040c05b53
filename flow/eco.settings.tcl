# Settings of the ECO stages of release 1.2, read after the level's own

# patch
# Cells copied from the new netlist and nets made for them take these prefixes.
set eco_cell_prefix eco_
set eco_net_prefix eco_net_
# Spare cells of the start database carry this prefix; the patch adds none.
set eco_spare_prefix spare_
# Cells that the patch adds of its own: the buffer on a net of the start
# database that the new logic reads at two pins or more, the ties and the
# select of a split cone
set eco_edge_buffer BUFx2_ASAP7_75t_R
set eco_tie_cells {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set eco_select_cell AO22x1_ASAP7_75t_L
set eco_select_inverter INVx2_ASAP7_75t_L
# Registers whose next state did not change but whose cones are copied too,
# as patterns of their names. Sign-off's equivalence check left CRC state bits
# of the data digest undecided between the start database's XOR trees and
# the new synthesis's (four in run e4, two others once those four were
# copied in run e7), which the ECO's own comparison had proved equal. The
# whole state is copied, so that the tree carries the new synthesis's
# structure and the old one is swept.
set eco_copied_registers [dict get {
    pve_lane {u_dcrc.crc_state*}
    pve_top {}
} $level]
# Inputs that come late in the cycle, 584 of 909 ps at the lane's event port
# and 455 ps at the top's command port. A copied cone that reads one is split
# on it. Copied as synthesis built it, the top's command ready ran from the
# command valid through four gates and missed setup by 220 ps (run t1).
set eco_late_inputs [dict get {pve_lane {ev_ready} pve_top {cmd_valid}} $level]
# A new flop joins an existing leaf net of its clock. The tree was built to
# the level's clock_max_slew at 64 sinks a leaf at most, so a leaf takes a few
# more sinks within that count. Where no leaf within reach (um) has room, new
# flops nearby share a new leaf buffer, with fewer sinks than a full leaf.
set eco_leaf_added_max 4
set eco_leaf_sinks_max 64
set eco_leaf_reach 20.0
set eco_leaf_buffer_sinks 24
set eco_parent_added_max 2
# A new load joins the nearest net of the buffer tree behind a net that it
# reads when that net lies within this reach (um).
set eco_tap_reach 20.0
# New flops whose scan enable would come from one net, this many or more,
# share a buffer of this kind on it.
set eco_enable_group 3
set eco_enable_buffer BUFx4f_ASAP7_75t_R
# Every cell lies within this distance (um) of a tap along both of its wells.
set eco_tap_distance $tap_distance
# The new cells are spread to this density among the locked ones before they
# are legalised; the start database fills 66% of the lane's core.
set eco_place_density 0.75
# The top's placement of new cells weights the nets by timing. Without that
# its command ready, a copied cone of 14 levels, was still 373 ps short after
# two rounds of repair (run t2), and with it the second round closed it (run
# t3). On the lane it left new logic 62 ps short after repair (run e10),
# where the lane closes without it.
set eco_timing_driven_place [dict get {pve_lane 0 pve_top 1} $level]
# Legalisation may move a new cell this far (um) from where the connections
# put it, so that the logic stays near its registers.
set eco_max_displacement 40

# repair, in ps
# Sign-off read the first closed patch of the lane 5 ps below its own timing
# at the inputs into new logic (run e4: +7.3 against +12.5), so the lane's
# setup repair keeps 8 ps more in hand than release 1.1's ECO round did. The
# top keeps that round's margins.
set eco_repair_setup_margin [expr {$eco_setup_margin + [dict get {pve_lane 8 pve_top 0} $level]}]
set eco_repair_hold_margin $eco_hold_margin
set eco_repair_rounds 2

# A cut that exists only as the complement of an old net is read through
# this inverter.
set eco_cut_inverter INVx2_ASAP7_75t_R

# metal-only ECO
# The lane's clock trunks and the supply straps lie on M5 and M6, so a fix
# that changes metal only keeps to M2 to M4 (M1 in pin access only) and
# leaves those layers and the vias V4 and V5 as signed off.
set eco_metal_layers {M2 M4}
# A branch joins its net's wire at an anchor this long (database units), two
# tracks of M4, so that a via from either neighbouring layer can land on it.
set eco_metal_anchor_length 96
# A functional ECO builds the patch of new cells of these masters, LVT at the
# spares' strengths or the next up.
set eco_new_masters {
    inv   INVx2_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
}
