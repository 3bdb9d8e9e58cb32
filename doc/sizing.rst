Sizing
------

A counter set holds, for each color, a packet partial of 17 bits and a byte partial of 23 bits. The partials are safe as long as every set is flushed before either field reaches its limit. The write-back engine flushes one set of each partition in every frame of 32 cycles, and the flush scheduler picks that set by class.

The figures below are printed by ``python3 model/lcf_bound.py`` (the bound) and ``python3 model/scc_reference.py suite`` (the reference model under adversarial traffic). ``make model-reference`` runs both and fails if the bound or any model run reaches 2^23.

Counting
~~~~~~~~

An event adds 1 to the packet partial and its length, 0 to 16,383 bytes, to the byte partial of its color. Color code 3 is counted as red. A flush reads the six partials of a set and clears them in the same pipeline operation, and the top adds the returned partials to the QDR copy field by field, modulo 2^48. Every event is therefore counted exactly once, and at any time the QDR copy plus the partial equals the number of packets (or bytes) sent to that set and color, modulo 2^48. The reference model keeps these totals and checks the identity for every set and color at the end of each run.

Class value and partial widths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The class value of a set is the largest of its three byte partials and of 64 times each of its three packet partials. An event raises the class value by at most the larger of its length and 64, so by at most L = 16,383.

If the class value stays below 2^23, every byte partial stays below 2^23 and fits in 23 bits, and every packet partial stays below 2^23 / 64 = 2^17 and fits in 17 bits. A single bound on the class value thus sizes both fields, and the factor 64 is the ratio of the two limits. For traffic of 64-byte or longer packets the class value is simply the largest byte partial.

The factor is needed because a set that receives only short or zero-length events keeps a byte partial near zero. Its class would stay at or near zero, so it would never be nominated while its packet partial grew by up to 31 per frame. In the reference model, 30 zero-length events per frame to one set and one 16,383-byte event per frame to a changing second set bring the first set's packet partial to 2^17 in frame 4,369 when the class value is taken from the byte partials alone (``python3 model/scc_reference.py run --traffic short --no-packet-rule --frames 6000``). With the factor, the same traffic peaks at a packet partial of 2,190.

Traffic and service
~~~~~~~~~~~~~~~~~~~

All events of one pipeline can go to a single partition. The derivation uses the following figures, and the scheduler rules at the end of this chapter are the ones that verification must check.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - sets per partition, N
     - 512
   * - events per partition in any 32 cycles
     - at most 31
   * - largest increase of a class value per event, L
     - 16,383
   * - largest increase of the sum of all class values in one frame, B = 31 L
     - 507,873
   * - frames of a partition
     - one every 32 cycles
   * - frames given to configuration while a flush is ready
     - at most one in 16 (round 0)
   * - decision time, from the decision to the cycle the partial is cleared
     - at most 128 cycles
   * - in-flight time, from the cycle the partial is cleared to the set's return to the scan
     - at most 128 cycles

The reference bound
~~~~~~~~~~~~~~~~~~~

The largest-counter-first paper (D. Shah, S. Iyer, B. Prabhakar and N. McKeown, "Maintaining statistics counters in router line cards") considers N counters, each incremented by 1, with the largest counter flushed after every b increments. It bounds every counter by ln(bN) / ln(b / (b - 1)), and "Multi-level counter memory architectures", section III, restates this bound. Scaled by the largest increment L, the bound for one partition is as follows.

.. list-table::
   :header-rows: 1

   * - events per flush, b
     - bound (bytes)
     - log2
   * - 31
     - 4,832,642
     - 22.20
   * - 33
     - 5,182,878
     - 22.31
   * - 496/15
     - 5,194,588
     - 22.31
   * - 62
     - 10,443,535
     - 23.32

At b = 496/15, 31 events arrive per frame and one frame in 16 goes to configuration. At b = 62, every other frame is lost. Even with an exact largest-first choice, made at the moment of each flush, the bound at b = 31 leaves less than one bit of margin below 2^23. The scheduler makes neither, so the bound is derived again below in a form that adds each departure as a separate term.

Level recursion
~~~~~~~~~~~~~~~

Let a_i bound the sum of the i largest class values of a partition just after a flush. In one frame the sum of the i + 1 largest values grows by at most B, to some P. The flush then takes a set f of value v_f, and the i largest values left sum to at most P - v_f, whether or not f was among the i + 1 largest. With an exact choice, v_f is at least the mean P / (i + 1), which gives

::

   a_i = (a_(i+1) + B) i / (i + 1)          a_N = B (N - 1)

The largest class value is then below a_1 + B = B (H_N + 1 - 1/N) = 3,968,806, where H_N is the N-th harmonic number. The recursion bounds each level separately, where the reference bounds all levels at once through a potential function, so it lands 0.86 M below the reference's figure for the same service. It is used here because each departure of the scheduler from the exact choice enters it as one term.

Configuration frames
   At most one frame in 16 has no flush. The arrivals per flush are then at most 16B/15 over any run of frames, and the lost frame leaves at most B more that the flushes have not yet caught up with. The recursion uses 16B/15 per flush, and the final bound adds B.

Decision time and excluded sets
   The flushed set is chosen at a decision cycle p, no more than 128 cycles before the flush at cycle t. A set in flight at p, or flushed or cleared between p and t, is excluded from that choice. Every excluded set was cleared after p - 128, so the excluded sets together hold at most the arrivals of the 256 cycles up to t, H = 248 L = 4,062,984. The other sets gained at most the arrivals of the 128 cycles from p to t, D = 124 L = 2,031,492. If none of the i + 1 largest sets at t is excluded, their values at p sum to at least P - D, so the largest eligible value at p is at least (P - D) / (i + 1). If one or more is excluded, at most i of them remain, and the excluded values and the arrivals together are at most H, so the largest eligible value at p is at least (P - H) / i.

Class step
   At p the flushed set is in the highest class that holds an eligible set, so its value is at least the lower bound of that class. The lower bound of the class holding x is written lower(x), and it is 0 for class 0.

Together these give

::

   a_i = max over P <= a_(i+1) + 16B/15 of   P - lower( min( (P - D)/(i + 1), (P - H)/i ) )

and the class value stays below a_1 + 2B. a_N is the fixed point of the same expression over all N sets, with N in place of i + 1 and N - 1 in place of i. The maximum over P lies at the upper end or just below a point where lower() steps up, and ``model/lcf_bound.py`` evaluates it exactly at every level. Adding the terms in turn gives the following.

.. list-table::
   :header-rows: 1

   * - service
     - bound (bytes)
     - log2
   * - exact choice, a flush in every frame
     - 3,968,806
     - 21.92
   * - configuration frame, one in 16
     - 4,707,408
     - 22.17
   * - in-flight time, 128 cycles
     - 4,722,698
     - 22.17
   * - decision time, 128 cycles
     - 6,754,190
     - 22.69
   * - class step, with the bounds below
     - 8,176,489
     - 22.96

The class value therefore stays at least 212,119 below 2^23. The packet partial stays below 8,176,489 / 64 = 127,758, against 2^17 = 131,072. Each frame of decision time costs about B.

.. list-table::
   :header-rows: 1

   * - decision time (cycles)
     - bound (bytes)
   * - 32
     - 6,652,870
   * - 64
     - 7,160,743
   * - 96
     - 7,668,616
   * - 128
     - 8,176,489
   * - 160
     - 8,684,362, above 2^23

With plain octave bounds (256 to 2^22), the same recursion gives 27,757,555, so octaves cannot be shown safe. With every other frame lost (62 events per flush) it gives 30,662,168 even with the bounds below.

Class bounds
~~~~~~~~~~~~

``scc_class_pkg`` holds the lower bounds of classes 1 to 15. Class 0 holds every nonzero class value below 131,072, and a set whose class value is zero has no class.

.. list-table::
   :header-rows: 1

   * - class
     - lower bound
     - width
   * - 0
     - 1
     - 131,071
   * - 1
     - 131,072 (2^17)
     - 131,072
   * - 2
     - 262,144 (2^18)
     - 262,144
   * - 3
     - 524,288 (2^19)
     - 262,144
   * - 4
     - 786,432
     - 393,216
   * - 5
     - 1,179,648
     - 393,216
   * - 6
     - 1,572,864
     - 393,216
   * - 7
     - 1,966,080
     - 393,216
   * - 8
     - 2,359,296
     - 393,216
   * - 9
     - 2,752,512
     - 393,216
   * - 10
     - 3,145,728
     - 393,216
   * - 11
     - 3,538,944
     - 393,216
   * - 12
     - 3,932,160
     - 393,216
   * - 13
     - 4,325,376
     - 262,144
   * - 14
     - 4,587,520
     - 262,144
   * - 15
     - 4,849,664
     - up to 2^23

The class at level i is set by the mean (P - D)/(i + 1), and that level loses up to the width of the class holding it. In the worst case of the recursion the mean runs from 792,832 over all 512 sets to 6,005,204 over the two largest, as ``lcf_bound.py`` prints. Classes below 786,432 therefore do not enter the bound, and three octaves are enough there to order the small sets. Above it, a class loses at most its width at each level whose mean it holds, and a wider class holds more levels, so for a given range even steps give the least total. The bounds are even steps of 393,216 from 786,432 to 4,325,376, then two steps of 262,144 toward the few largest sets, whose levels weigh most. Class 15 holds the means of levels 1 to 3 and reaches to 2^23. These bounds gave the lowest figure among the sets evaluated with the recursion, which had octaves below and even steps above with varied start, step and top. Every bound is a multiple of 2^16, so a comparison with a bound needs only bits 22:16 of the class value.

Scheduler rules
~~~~~~~~~~~~~~~

The bound holds for any scheduler that keeps the rules below. The flush cycle t is the cycle in which the flush clears the partial.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
   * - Decision. Every flush at cycle t has a decision cycle p, with t - 128 <= p <= t, at which the flushed set's class was at least the class of every set that was neither in flight at p nor flushed or cleared between p and t.
     - 128 cycles
   * - Empty frame. A frame outside round 0 may flush nothing only if, at some such p, every set that was neither in flight nor flushed or cleared since was in class 0 or had no class.
     - 128 cycles
   * - In flight. A flushed or cleared set returns to the scan no later than 128 cycles after its partial was cleared.
     - 128 cycles
   * - Configuration. At most one frame in 16 of a partition is given to a configuration command while a flush is ready.
     - one in 16

The nominee and successor use two of the four frames of the decision rule, because a set found by the scan waits as successor and then as nominee. A round-0 frame can take a third frame. A higher candidate that pushes the nominee back to successor can take the fourth. A set that enters a class above the nominee's must therefore be found, and the nominee replaced, before the 128 cycles have run out. Scans that find no set of the highest class count against this time, at 8 cycles each. A set of the highest class outside the pair and the in-flight list is held at most 18 + 8e cycles after the successor's place empties, and at most 22 + 8e cycles after a class write puts it above the successor's class. The first figure is 8 cycles for a scan under way and 10 from the start of a scan to a set in its last word being held, and the second adds 4 cycles for the summary and the two target registers. The count e has one scan for each set that left its class outside the pair without a scan of its group since (a clear), for each class change of the nominee or successor (its refresh), and for each class change of the set itself in that time, two for each retired set offered meanwhile, which defers a candidate to a rescan, and one because the target can start a scan on a summary two cycles old. Stale bits of sets that climbed outside the pair do not count, because each lies below the set's new class and is cleared by the next scan of its group (Specification, Bitmap scan). After the nominee's flush the new successor must be held within 60 cycles, in time for the nominee of the frame after next, so e must stay at or below 5. With one offer in the 60 cycles, as at the longest read latency, that leaves two scans for clears and class changes. A frame with no nominee while a set of class 1 or higher is outside the in-flight list breaks the empty-frame rule in the same way.

Reference model
~~~~~~~~~~~~~~~

``model/scc_reference.py`` models one partition frame by frame. Each frame starts with its flush, or with a configuration command in round 0, and then takes up to 31 events. A flushed set stays in flight for 128 cycles. The class bounds are read from ``rtl/scc_class_pkg.sv``. Two schedulers are modeled.

- The lag scheduler decides every flush from the class values of exactly 128 cycles earlier, the oldest that the decision rule allows. Within the highest class it takes the set with the smallest current value, which is the worst choice that the class step allows.
- The pipeline scheduler keeps a nominee and a successor. Once per frame it takes the best eligible set from the current classes, and a set of a higher class than the nominee displaces it.

At every flush the model checks the decision and empty-frame rules and counts any miss. A byte partial that reaches 2^23 or a packet partial that reaches 2^17 stops the run with exit status 3, and a count mismatch or a rule miss also fails the run.

.. list-table::
   :header-rows: 1

   * - traffic
     - events
   * - ``lcf``
     - For 2,048 frames, the 31 smallest sets get one 16,383-byte event each. Then only the sets not flushed since get events, the smallest first, leaving out the sets that the scheduler has already decided to flush. The run ends when every set has been flushed.
   * - ``lcf-crowd``
     - The same spread, then each event goes to the largest set that still shares its class with a smaller set, which the scheduler may take first.
   * - ``short``
     - 30 zero-length events to set 0 and one 16,383-byte event to a changing set in every frame.
   * - ``hot``
     - 31 events of 16,383 bytes to set 0 in every frame.
   * - ``random``
     - Random sets and colors, with 40% 64-byte, 30% 16,383-byte and 10% zero-length events and 20% of random length.

``python3 model/scc_reference.py suite`` runs these patterns at the limits of the rules, with a decision time of 128 cycles, an in-flight time of 128 cycles and round 0 given to configuration. All events of the worst-case patterns are green, because a set's class value is its largest field and spreading events over the colors only lowers it.

.. list-table::
   :header-rows: 1

   * - traffic, scheduler
     - frames
     - largest class value
     - largest byte partial
     - largest packet partial
   * - ``lcf``, lag
     - 2,595
     - 5,160,645
     - 5,160,645
     - 315
   * - ``lcf-crowd``, lag
     - 2,595
     - 6,536,817
     - 6,536,817
     - 399
   * - ``lcf``, pipeline
     - 2,595
     - 4,259,580
     - 4,259,580
     - 260
   * - ``lcf-crowd``, pipeline
     - 2,595
     - 4,931,283
     - 4,931,283
     - 301
   * - ``short``, lag
     - 20,000
     - 147,447
     - 147,447
     - 2,190
   * - ``hot``, lag
     - 2,000
     - 3,047,238
     - 3,047,238
     - 186
   * - ``hot``, pipeline
     - 2,000
     - 3,047,238
     - 3,047,238
     - 186
   * - ``random``, lag
     - 20,000
     - 187,878
     - 187,878
     - 42
   * - ``random``, pipeline
     - 20,000
     - 198,598
     - 198,598
     - 46

No run reached a limit, no run missed a rule, and every count matched. The largest value reached, 6,536,817, lies 1.64 M below the bound, which remains the sizing figure because the model's traffic is not proven to be the worst.

The same model with the rejected choices reaches the limit. ``make model-reference`` runs the first three cases below and fails unless each of them reaches the limit, so the limit check is seen to fail on every run.

.. list-table::
   :header-rows: 1

   * - change
     - options of ``scc_reference.py run``
     - result
   * - plain octave bounds
     - ``--traffic lcf-crowd --classes octave``
     - byte partial 8,404,479 in frame 2,581
   * - octave bounds, every other frame lost (62 events per flush)
     - ``--traffic lcf --classes octave --config-period 2``
     - byte partial 8,404,479 in frame 3,069
   * - class value from the byte partials alone
     - ``--traffic short --no-packet-rule --frames 6000``
     - packet partial 131,072 in frame 4,369
   * - every other frame lost, bounds as above
     - ``--traffic lcf --config-period 2``
     - byte partial 8,404,479 in frame 3,070
   * - decision time 192 cycles
     - ``--traffic lcf-crowd --decision 192``
     - 21 flushes miss the 128-cycle decision rule

The model does not contain the bitmap, the summary or the scan, which the decision and empty-frame rules stand for, nor the pipeline stages inside a frame. It also stops at the limit instead of saturating.
