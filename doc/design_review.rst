Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. A second set of cases was
found later by reading the plan and the requirements. Each row gives the
failing case, its severity, the fix that the specification now carries (or
why there is none) and the bench run, model run or flow run that covers it.
Bench runs are named by their plusargs (``make bench``), model runs by their
model (``make model``).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Slots were freed only from the chain head, so one command that never
       completes (an asynchronous event request) holds every slot retired
       behind it, and all 2,048 are gone in about 1.5 ms.
     - serious
     - Chains are doubly linked through the contexts. A retired slot leaves
       its chain when it is posted again, wherever it stands.
     - bench ``test=chains``; model ``cmd_messages``
   * - DR-2
     - A three-cycle read-modify-write made a second lookup to the same bank
       take six cycles and held a lane to one headers-only PDU per three
       cycles.
     - serious
     - The bank reads, modifies in the same cycle and writes on the next
       edge, so a lookup holds the bank one cycle and a change two.
     - bench ``test=headers`` (same-bank CapsuleResps) and ``test=lookup``
       (two-beat C2HData of one command), figures ``header_pdu_cycles``,
       ``lane_gbps`` and ``lookup_cycles``; model ``cmd_pipeline``
   * - DR-3
     - The CapsuleResp's command ID was taken from bytes 8 and 9, which hold
       CQE DW0 there, so a RETIRE went to the wrong slot.
     - serious
     - The ID's position follows the type: bytes 20 and 21 in a CapsuleResp.
     - bench ``test=cmdcheck`` (DW0 differing from CID)
   * - DR-4
     - A RETIRE left from the header stage before the same command's earlier
       data digest FAIL, which then failed the next command in the slot.
     - serious
     - Both digests are computed on the incoming beats, and every commit
       leaves in PDU order once its verdict and all earlier ones are final.
     - bench ``test=ddgst`` (DMA stalls of 0 and 100 cycles, slot reposted
       at once); model ``cmd_pipeline``
   * - DR-5
     - A RETIRE left speculatively for a PDU that then followed a fatal PDU
       of its queue, so its command was neither completed nor aborted.
     - serious
     - As DR-4. A PDU that follows a fatal PDU of its queue commits nothing,
       and the sweep aborts its command.
     - bench ``test=cmdcheck``; model ``cmd_pipeline``
   * - DR-6
     - The sweep and the chain unit edited one chain unordered, leaving a
       posted command on no chain, and ABORT hit a reused slot of another
       queue.
     - serious
     - The sweep runs inside the chain unit, one job at a time in arrival
       order. ABORT checks the queue.
     - bench ``test=sweep`` (a post in each cycle around a quarantine);
       models ``cmd_messages`` and ``cmd_pipeline``
   * - DR-7
     - A fabric reset during a held access let the next access take the old
       acknowledge, and ERROR responses ended before the core's clearing, so
       a firmware write was overwritten.
     - serious
     - The core takes the data when it sees the request, the held data is
       not reset, the fabric side waits for the core side idle after its
       reset, and the core side reports ready only after clearing.
     - bench ``test=resets`` (a fabric reset in each cycle of a held access,
       then a write; writes during the clear, read back)
   * - DR-8
     - The top's estimate left out the bank controllers' growth and the SRAM
       hold buffers.
     - serious
     - The sizes are recounted per unit at the first synthesis, and the
       planned size is corrected in the plan. ``EVQ_DEPTH`` is set by the
       requirements' rule.
     - synthesis cell count per unit; hold buffer count after the clock tree
   * - DR-9
     - Slot releases went to the completion engine, while the transmit
       engine allocates slots.
     - minor
     - A retire frees the slot for reuse at once, and the CQE leaves after
       the retire, so no release message exists. The contract is in the
       integration notes.
     - bench ``test=workload`` (over 2,048 commands, each CID reused as soon
       as its CQE leaves)
   * - DR-10
     - In a 136 x 84 um lane the 64x256 and a 128x64 stacked left less than
       the kit's 10 um halos.
     - minor
     - Halos of 4 to 5 um, north and south macros staggered along the lane.
     - floorplan check in CI (keep-outs and macro legality)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A data digest error in the first of two C2HData PDUs of a command left
       the offset behind, so the correct second PDU failed the offset check
       and quarantined the whole queue.
     - serious
     - FAIL advances the offset by DATAL, and a failed command still takes
       later data commits. The lane's in-flight merge does the same.
     - bench ``test=ddgst``; model ``cmd_pipeline``
   * - R2-2
     - Queues numbering their commands from 0 collided in one slot, and the
       second post was refused.
     - serious
     - The command port requires wire CIDs whose low 11 bits are unique
       across the port's queues; the transmit engine restores the host's CID.
       No hardware change.
     - interface specification, command post; integration notes
   * - R2-3
     - A read completed by a C2HData with SUCCESS sends no CapsuleResp, so its
       slot was never retired.
     - serious
     - LAST_PDU and SUCCESS are extracted. The PDU's commit also retires the
       command (ADVANCE_RETIRE, or FAIL_RETIRE with a DDGST event), and the
       flags travel in the descriptor.
     - bench ``test=ddgst``
   * - R2-4
     - A C2HData for a retired slot, or with a stale CID[15:11], passed the
       lookup and reached host memory before the poison on its last beat.
     - serious
     - The lookup checks queue, CID[15:11] and an active or failed state.
       A mismatch is a fatal CMD error, so no beat leaves.
     - bench ``test=cmdcheck``
   * - R2-5
     - After a sweep, aborted and failed slots could never be posted again,
       and a failed command got no completion.
     - serious
     - The sweep raises ABORT for every active or failed command and frees
       every slot of the chain.
     - bench ``test=sweep``; model ``cmd_messages``
   * - R2-6
     - One chain unit unlinking every retire reached a quarter of the
       headers-only rate of four lanes.
     - serious
     - RETIRE only marks the context retired through the lane's commit
       port. The slot is unlinked when it is posted again, or freed by a
       sweep.
     - bench ``test=headers`` (four lanes of CapsuleResps), figure
       ``header_pdu_cycles``

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Four lanes of back-to-back CapsuleResps to random distinct slots: the
       banks are busy 37.5% of the time, single lookups or commits wait up
       to about 14 cycles, and a lane with 20 beats, 11 PDUs, 8 verdicts and
       4 lookups in flight fell to 2.125 cycles per PDU. Releasing two beats
       a cycle from the delay line gave nothing, since a cycle without
       ``rx_ready`` is lost for good.
     - serious
     - The lane's in-flight limits are raised to 28 beats, 15 PDUs, 12
       verdicts and 8 lookups, about 4,800 cells a lane.
     - bench ``test=headers``, check of four lanes with random slots
