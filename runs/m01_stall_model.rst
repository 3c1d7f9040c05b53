m01: model check of the lane stall and its fix
==============================================

Release 1.1 listed a miss of the pad bench's burst run: after three fatal
PDUs close together on different queues a lane stopped taking beats. The
protocol models had no quarantine marks, so they could not see it. We added
two models, ``lane_verdict`` (one lane, cycle by cycle: issue credit, match
and decision stages, two mark slots, the queue-context engine shared with
firmware, one commit in flight, the event queue and the two sweep-request
slots) and ``top_events`` (the top's event queue at ``EVQ_DEPTH`` 8, its
round-robin arbiter, the chain unit and the sweep), and ran them with the
mark rule of 1.1 and with the rule of 1.2. The model check notes give both
models, what they leave out, the table of waits and the full trace.

Counterexample
--------------

With the 1.1 rule (``MARKS_WAIT_FOR_MATCH`` true) the lane model deadlocks
in both configurations. The shortest trace has three fatal PDUs on queues A,
B and C and one PDU of queue C behind them::

  cycle 8   write of mark 0 (A) issued; mark 0 waits for PDUs 3 and 4 to be matched
  cycle 13  write of mark 1 (B) issued; PDU 3 (fatal, C) matched, needs a mark
  cycle 14  PDU 3 holds the decision stage until mark 0 is free;
            mark 0 is freed only when PDU 4 is matched;
            PDU 4 cannot be matched until the decision stage is free

The issue credit then fills and ``rx_ready`` stays low, which is what the
pad bench showed on the RTL.

Fix and result
--------------

In release 1.2 a PDU learns at its issue, or when a mark is taken, whether a
mark covers it, and keeps that in a covered bit beside its queue number in a
12-entry queue in issue order. A mark is freed as its write is issued and
never waits for the match stage. Each of the three ways a PDU learns of a
mark is needed: a variant without any one of them drops or passes the wrong
PDU.

============================== ================= ============ =========== ============================
run                            rule              states       time        result
============================== ================= ============ =========== ============================
``lane_verdict``               1.2               1,639,708    87 s        pass
``lane_verdict_wide``          1.2               2,288,208    129 s       pass
``marks_wait_for_match``       1.1               201,217      8 s         deadlock
``marks_wait_for_match_wide``  1.1               1,603,492    71 s        deadlock
``top_events``                 1.2               314,448      130 s       pass, liveness included
``sweep_before_lane_event``    1.1               253,833      10 s        sweep event ahead of its
                                                                          lane's error event
============================== ================= ============ =========== ============================

The figures are from ``taskset -c 11-12 make model MODEL_THREADS=2`` and
``make model-variants`` with the same settings; ``top_events`` and its two
variants were run again after the top's rule changed, and every one of the
17 variants failed as it must. States up to an error differ from run to run
on two threads.

Two more faults of the same class
---------------------------------

The top model found that a sweep's events could pass its lane's error event
in the event queue, against the interface specification (Events). The lane
counts its event as sent when the top's input register takes it; with
``evt_ready`` low for about eight cycles the sweep could run meanwhile and
the arbiter could serve the chain unit first. It is not a deadlock, and the
top of 1.1 has it. The top's ECO now takes a lane's sweep request only while
none of that lane's events waits in that register. ``top_events`` passes with
that rule and fails with the old one.

The review of the fix found a second stall that the models could not show,
because their counters are only as wide as their range: a sweep request
compared 5-bit free-running counts of commits and events, and once 16 later
commits passed a request whose event was held, it never left (design
review, row Q-2). It is mended by counting down what is still ahead of each
request, and is covered by the bench.

Not checked by a model
----------------------

The lane model has no liveness check (rumur's liveness proof is too slow at
millions of states); freedom from livelock in the lane is argued in the
notes. The commit table, the delay-line credits, the quarantine-buffer read
and the AHB bridge are covered by reasoning in the table of waits, not by a
model.
