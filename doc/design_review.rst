Design review
=============

The plan was examined before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that could be shown with a failing case were kept (R1 to R10). The protocol models later found three more (M1 to M3). A second examination of the plan added R11 to R13, and the testbench runs added with them found T1. The table gives each fault, its severity, the change made to the plan or the reason for none, and the testbench run or model run that covers it.

Testbench runs are named ``test=NAME`` after their plusargs in ``designs/scc_top.json``. The QDR controller model takes ``+qdr_latency=N`` to return every read after N cycles, which runs any test at a fixed read latency. Model runs are named as in ``mk/model_murphi.mk`` and run by ``make model``. A run with a fix taken out must stop on the error given in the Protocol models chapter, which also lists the models' results. The reference model and the bound are ``model/scc_reference.py`` and ``model/lcf_bound.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - A host polls partial reads of sets 0 to 511 in partition 0. Each command takes that partition's next frame, so it flushes nothing for 16,384 cycles, while one hot set at 31 events of 16,383 bytes per 32 cycles passes 2^23 in 529 cycles.
     - high
     - A configuration command takes a frame with no flush to send, or at most one frame in 16 of its partition. A command held back does not idle the frame.
     - ``test=host_polling`` (partial reads of partition 0 under full traffic to one set, no saturation allowed). ``model/scc_reference.py suite``, whose runs give round 0 of every 16 to configuration (496/15 events per flush).
   * - R2
     - In every 32 cycles, 30 zero-length events go to set A and one 16,383-byte event to a fresh set. A stays in the lowest class and is never nominated, and its packet partial reaches 2^17 after about 140,000 cycles.
     - high
     - The class value is the larger of the largest byte partial and 64 times the largest packet partial.
     - ``test=short_events`` (the same pattern on both pipelines, with a limit on the gap between flushes of A). ``model/scc_reference.py`` with ``--traffic short``, which must reach the packet limit without the 64-byte rule and stay below it with the rule.
   * - R3
     - The exact LCF bound at 512 sets and 31 events per flush is 4.83 M bytes (2^22.2), so octave classes, the nomination delay and the hold-back do not fit in the one margin bit.
     - high
     - Octave classes only in the low range and finer steps near 2^23. The derivation adds configuration frames, nomination delay, summary refresh and the class step.
     - The derivation in the Sizing chapter (``model/lcf_bound.py``), and ``model/scc_reference.py suite`` with its ``lcf`` and ``lcf-crowd`` traffic, which must keep the class value below 2^23 while plain octave bounds must reach it. ``test=crowd``, whose last part sends largest-counter-first traffic over all 512 sets of partitions 1 and 5 at mixed read latencies, holds every flush and empty frame to the decision rules and fails on a saturated partial. The largest byte partial it flushes is about 3.0 M.
   * - R4
     - A flush of set S clears its bitmap field about five cycles after its request. A scan read before that returns the old class, so S is nominated again and hits the pending list in three later frames, which go idle (155 events per flush).
     - high
     - The partition keeps the set of each of its flushes and clears until the top reports the QDR write, and never nominates it.
     - Pipeline model, invariant "no set nominated while in flight" (run ``pipeline_skip_in_flight``). ``test=flush_frames`` (hot sets at the longest read latency of 112 cycles, fails on any lost frame), which passes with 1,000 reads in its window and 0 frames lost.
   * - R5
     - Set S, the last of class k in group g, is flushed, and a stale summary bit remains above every real set. Under the original clear rule any write to the group during the scan blocked the clear, so the scheduler could stay without a nominee while other sets grew.
     - high
     - A summary bit is cleared when the scan of its class and group starts and set by any write into them, with the set winning. The scan moves on at once, and a successor is kept beside the nominee. Sets in flight are handled as in M3.
     - Pipeline model, invariant "every occupied set is visible to the scan" and its check for a missing nominee while a set waits (runs ``pipeline_rescan`` and ``pipeline_set_wins``). ``test=flush_frames``, which passes (see R4). Many stale bits at once are T1.
   * - R6
     - A core reset clears ``qdr_wr_valid`` between the two beats of a write burst, so the controller writes half a set or pairs the lone beat with the next burst. Read data of requests made before the reset can also be paired with a new request.
     - high
     - A burst whose beat 0 has gone out sends beat 1. No read is made after a reset until initialization has ended, which takes longer than the longest read latency.
     - ``test=core_reset`` (a reset right after a beat 0, and resets in mid-traffic, against the controller model's burst and pairing checks). Message model, invariant "no torn burst" (runs ``messages_finish_burst`` and ``messages_stale_reads``).
   * - R7
     - A clear of set 0x2A5 waits in the crossing when mgmt resets. The request and data registers clear while the core still sees the request, so the core can clear a set that the host never named, and the reply goes out after the reset.
     - high
     - The crossing holds its request and data through a mgmt reset until the core acknowledges, and the reply to an aborted command is dropped.
     - ``test=mgmt_reset`` (a clear of 0x2A5 in the crossing at the reset, checking that only that set is cleared and no reply follows). Message model (runs ``messages_hold_crossing`` and ``messages_discard_reply``).
   * - R8
     - A partial read of set 0x1FF waits when the core resets, reaches the macros about 40 cycles later, before initialization has zeroed row 127, and returns the old or an unknown partial. A clear in that window collides with an initialization write.
     - high
     - No command reaches a partition before its initialization has ended.
     - ``test=core_reset`` (a read held over a reset must return zero, and a clear is offered in the first cycle after initialization ends). Message model (run ``messages_init_gate``). The four-state simulation (``make four-state``) checks that no control output is unknown after power-up and after each reset alone.
   * - R9
     - A pending-list entry lives from its request through the merge and both write beats, so a 128-cycle read latency keeps the list full and idles about one frame in 33.
     - medium
     - The longest read latency of the controller is fixed at 112 cycles. A hot set is flushed again in the fourth frame of its partition for any latency up to 116 cycles, and the list runs full only above 119 (see the Specification, section QDR controller).
     - ``test=flush_frames`` (every read latency 112 cycles, fails unless a read goes out every four cycles), which passes (see R4).
   * - R10
     - The pending list holds 32 partials of 120 bits (3,840 flops) and a 32:1 read mux, about 6,400 cells with one clock gate per entry, which brings the top to 14,600 to 18,400 cells against the planned 15,000.
     - medium
     - None needed. The store stays at the top with one clock gate per entry, and the count is inside the top's 30,000-cell sign-off figure.
     - The first synthesis of the top (yosys with the ABC speed script, the partition as a black box) gave 15,195 cells of its own. The top flow's synthesis gave 17,347 cells, the eight partition instances included, and the partition flow's 10,690 cells, its nine macros included.
   * - M1
     - A partial read of set 0 finishes and is acknowledged, and the core resets while the request is still up. The acknowledge clears, so the core takes the read again, and the mgmt side can take a reply from cleared registers.
     - high
     - The core side of the crossing holds a raised acknowledge and its reply data through a core reset while the mgmt side is out of reset.
     - Message model (run ``messages_hold_ack``). ``test=core_reset`` (an enable that has finished in the core when it resets must not run again, and its reply must not wait for initialization).
   * - M2
     - A flush sends write beat 0, the core resets, and beat 1 goes out. A retirement sent for that burst reaches a partition during initialization, whose in-flight list the reset has cleared.
     - medium
     - ``retire_valid`` is held in reset, so a burst that finishes through a core reset is not retired.
     - Message model (run ``messages_retire_reset``). ``test=core_reset`` resets right after a write beat 0 and checks the burst and every count, but the retirement is not seen at the ports.
   * - M3
     - A set that gets events after its flush is found by the scan while it is in flight. Its summary bit, set again because it was not taken, brings the scan back to its group for as long as it is in flight, so a set of a lower class gets no nomination and the partition's frames go idle, up to about 128 cycles at every flush of a hot set.
     - high
     - Each in-flight entry keeps its set's class and follows every class write to the set. A class write to a set in flight and a scan that finds a set in flight set no summary bit. On ``retire_valid`` the set is offered to the nominee and successor as a scan candidate, and its summary bit is set if it is not taken.
     - Pipeline model at the scan size (run ``pipeline_scan``). ``test=flush_frames`` (hot sets at the longest read latency), which passes (see R4). Its hot sets are picked at random, so no run aims at a hot set in the first two words of its group, where the loop appeared.
   * - R11
     - Sets 0 to 31 of a partition sit just below a class bound, and 32 events move all of them into the class. The scan of that class and group clears the summary bit at its first read, holds one set and moves on. Under the plan's rule, which sets the bit only on a class write, the other 31 sets stay in the class with no bit set and are not nominated until they change class again. In the top class they saturate.
     - high
     - No change. Every set that a scan finds and does not take sets its summary bit again, unless it is already held or in flight, and that includes a cycle in which a flush, an offer or a class refresh stops the scan from taking. A set found in flight is offered to the nominee and successor when it retires, and its bit is set if it is not taken (Specification, Bitmap scan).
     - ``test=crowd`` builds the case through the ports in class 1 for sets 0 to 31 of partition 0 and 480 to 511 of partition 4, once at a read latency of 4 cycles and once at 112 with half of each group hit again while in flight. Decoy sets of class 1 take the flushes while the group is brought up, which is why the case is built in a low class. Every set must be flushed within one frame per set of class 1 plus 16 frames. With the summary set for passed-over sets taken out of the RTL the run fails in its first drain, and with the flush-order checks turned off only 5 of the 32 sets of each group are flushed within the bound.
   * - R12
     - A clear's zero write presents beat 0, and in that cycle the core reset reaches the crossing. Beat 1 still goes out, as the contract requires, but the acknowledge is not raised, so the command is taken again after initialization and the clear writes zero a second time, although its first run had finished.
     - medium
     - The core side of the crossing also acknowledges a command that ends in the first cycle of a core reset. A command caught earlier is lost in the core domain and runs once after initialization, and a QDR read that it made before the reset gets no write. The Interface chapter, section Resets, gives the outcome for each state of the command.
     - ``test=command_reset`` resets the core at 27 points of a partial read, a clear and an enable (in the crossing, waiting for a frame, after the clear's QDR read, around its write and around each reply). A reply that arrives before initialization could have ended must carry the data of the run before the reset, and any later one that of a run after it. Each command must get one reply, each clear exactly one zero write, and the enable mask in force must match the run. Without the change the clear whose beat 0 meets the reset writes zero twice and the run fails. The power-up with both resets and unknown crossing registers is covered by the four-state simulation, which fails when the hold of the request through a mgmt reset no longer depends on the core being out of reset.
   * - R13
     - The controller returns beat 0 four cycles after the read request, the shortest time that the contract allows. If the request went out with the flush command, beat 0 would reach the merge before the partition returns the partial, and the merge would add what the entry held before.
     - high
     - No change. The read request trails the flush command by five register stages, so at 4 cycles the partial has been in its pending-list entry for four cycles when beat 0 is merged (Specification, Merge and QDR port).
     - ``test=crowd`` runs its first part at a fixed read latency of 4 cycles, and every count is checked. The other runs use 4 cycles, 112 cycles or random latencies between them, returned in order. With ``+qdr_latency=4`` every run keeps every count exact. Two runs written for the longest latency then fail only their own timing checks: ``test=flush_frames`` expects a hot set to be flushed every fourth frame, and ``test=ecc_saturation`` times an injection against a flush. A latency of 3 or 1 cycles, outside the contract, still keeps every count exact, because of the four spare stages. With the delay cut to one stage, 4 cycles pass and 3 cycles fail with flushes that return no partial.
   * - T1
     - Under largest-counter-first traffic over all 512 sets the last sets climb through classes 1 to 4 together, and each class change leaves the old class's summary bit set in its group. A class below the pair was scanned only once it was the highest, so when the top sets had been flushed the scan went through up to nine stale groups per class at 8 cycles each. A partition then let up to nine frames in a row pass without a flush while a set of class 1 waited, against the 128 cycles of the empty-frame rule. This was seen in 3 of 9 seeds at mixed read latencies, and in ``test=flush_order`` at 4 cycles in all 6 seeds tried.
     - high
     - Every scan clears its group's stale bits in the other classes after its last word. While the target wants no scan, the scheduler sweeps the groups that hold summary bits in round robin, so stale bits never pile up in a class. The target keeps its own round-robin group, apart from the sweep's.
     - ``test=crowd``, whose largest-counter-first part failed in the same way in 5 of 6 seeds before the change. Largest-counter-first rounds over 64 sets in each of two partitions at the longest read latency, run for 60,000 cycles right after power-up, failed the decision rule in 37 of 200 seeds with a sweep that went through the classes from the top down, and pass in all 200 with the prune. ``test=flush_order`` runs 12,000 cycles of the same rounds among its steps. ``test=flush_order`` with ``+qdr_latency=4`` passes in 16 seeds, but is not among the signed-off runs, which are at the testbench's limit of twelve.

The examination also found the EC stage (derated macro read, bank select, syndrome and correction) at about 0.95 to 1.0 ns against the 1.076 ns left after uncertainty. That is thin but not failing, and the plan named two fallbacks: the correction moves to the read side of the forward select in AD, which leaves the back-to-back loop alone, or the spare latency cycle becomes a second EC stage. The RTL takes the first, and also computes the syndrome of each bank ahead of the bank select. Placed timing of the partition decides whether the second is needed, and no test covers it.
