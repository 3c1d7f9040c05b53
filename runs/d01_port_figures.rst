d01: post and latency figures at the ports
==========================================

The interface specification gave a post as 9 to about 32 cycles, and the lane
design notes gave one latency for a C2HData with digests of any length. Both
were counted in unit testbenches that are not kept. We measured them again at
the ports of ``pve_top``, on the release 1.4 RTL (``make eco-sources`` of
commit ``4918051``), with a short directed bench in Verilator that is not kept
in the repository either. Lane 0 only, no other traffic, the DMA and
``evt_ready`` always ready, queue contexts written over the AHB after the
core side was ready.

A post is counted from the edge at which it is accepted to the first cycle
with ``cmd_ready`` high, so a post offered again at once is accepted one edge
later. A slot was retired by sending its CapsuleResp on lane 0 and waiting for
it at the dma port.

=========================================================== ====== ============
post                                                        cycles next accept
=========================================================== ====== ============
free slot, empty chain                                      9      10
free slot, appended to a chain                              13     14
retired head of another chain, empty chain                  25     26
retired tail of the same chain, appended again              29     30
retired middle of another chain, empty chain                32     33
retired middle of another chain, appended to a non-empty    36     37
chain (CIDs 100, 300, 500 on one queue, 700 on another;
300 retired and posted to the other queue)
refused, quarantined queue                                  5      6
=========================================================== ====== ============

The 36 cycles are the unlink of the middle slot (two LINK round trips), the
ABORT that frees it, the post again from the table read and the LINK_NEXT of
the new chain's old tail, as the chain unit's states give them. At 1.1 GHz one
post every 37 cycles is 29.7 million a second.

Latencies are counted between handshake edges. Every C2HData had both
digests on, DATAO 0 and LAST_PDU clear, and left unpoisoned:

================================ ============ ============ ===========
PDU                              DATAL        first to     last to
                                              first (cyc)  last (cyc)
================================ ============ ============ ===========
CapsuleResp, 24 or 28 bytes      -            18           17
C2HData, PDO 28                  1 to 16      18           16
C2HData, PDO 28                  17 to 9,000  15           15
C2HData, PDO 32                  64 to 1,001  16           15 or 16
C2HData, PDO 64                  64 to 1,001  18           15 or 16
C2HData, PDO 128                 64 to 1,001  25           16 or 17
================================ ============ ============ ===========

The C2HData lengths tried at PDO 28 were 1, 15 to 21, 31 to 33, 47 to 49,
100, 1,000, 1,500, 2,000, 4,000, 4,095 to 4,097, 8,192 and 9,000. The
interface specification's post sentence and the top and lane design notes'
tables now give these figures.

Not run: posts with lane requests on the banks (the bench's workload run sees
up to about 42 cycles there), a refused post with the event queue full, and
the lanes other than lane 0.
