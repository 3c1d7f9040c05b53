b01: first bench runs on the RTL
================================

The twelve runs of the bench at commit 894c9ec, in the compiled simulator
(11 s in all) and in the four-state simulator, with the same result in both.

====================== ====== =================================================
run                    result what missed
====================== ====== =================================================
test=workload          FAIL   header_pdu_cycles 2.156 (target 2.0)
test=headers           FAIL   four lanes on own banks 2.219; same bank 2.781
test=lookup            FAIL   two-beat C2HData of one command 98.67 Gb/s
test=errors            PASS
test=cmdcheck          PASS
test=ddgst             PASS
test=sweep             PASS
test=chains            PASS
test=queues            PASS
test=registers         PASS
test=resets            PASS   (failed before the bench took the release edge
                              that the interface now gives)
test=random,seed=7     PASS
====================== ====== =================================================

Figures of the workload run: ``lane_gbps`` 140.81, ``header_pdu_cycles``
2.156, ``lookup_cycles`` 5.

The cause of the same-bank misses is arithmetic: a PDU that names a command
costs its bank a lookup (one cycle) and a change (two), so PDUs that keep one
single-port bank busy need three bank cycles per two-cycle PDU. One lane
alone takes a CapsuleResp every 2.000 cycles; with four lanes ``rx_ready``
drops one cycle in nine, a limit shared in the top. Both are being worked in
the RTL. The resets run failed at first because a write in the first fabric
cycle after the pin rose was lost; with both resets now passing through a
synchroniser, the interface gives the second rising edge after the release
as the first at which an access is taken, and the bench follows it.
