Protocol models
===============

The write-back protocol, the configuration crossing and the flush scheduler are checked by two Murphi models before the testbench can reach their corner cases. The message model covers the requests and replies between the configuration port, the crossing, the write-back engine, one partition and the QDR controller, with a reset of either clock domain at any point. The pipeline model covers one partition cycle by cycle, from the IN registers through the bitmap write, together with the class bitmap, the summary, the scan, the nominee and successor and the in-flight list. Both are explicit-state models checked with rumur. ``make model-murphi`` runs them outside CI, together with one run for each fix of the plan or rule of the RTL in which that rule is taken out and the model must fail.

Every model is kept at the smallest size at which requests collide. Fields of an idle stage or an empty entry are undefined, so that they do not multiply the state count. A run that does not finish in five minutes counts as failed.

Message model
-------------

The model is ``model/murphi/scc_messages.m``. Each rule is one step of one unit, and units run in any interleaving. A message that the receiving state does not expect stops the run with an error.

.. list-table::
   :header-rows: 1

   * - unit
     - state in the model
   * - host
     - one command outstanding (clear or partial read of either set), a one-bit tag
   * - mgmt side
     - parser (idle, command taken, waiting, reply ready), request, request data, synchronized acknowledge, discard flag
   * - crossing, core side
     - synchronized request, acknowledge, reply data, configuration engine (idle, waiting for a frame, partial read, clear)
   * - write-back engine
     - pending list with set, operation, returned partial and read data per entry, write burst register, expected partition responses
   * - partition
     - partial per set, in-flight list, nominee
   * - QDR controller
     - full count per set, read queue with the data of each read, open write burst

Its size is two sets, a pending list and an in-flight list of two entries, one partition command at a time, a QDR read queue of three, at most two events per set between clears, one core reset and one mgmt reset per run. Two sets and two list entries are the least at which a flush, a clear and a partial read can meet on one set while another set is in flight.

The model checks the following:

- Every event is counted exactly once. A ghost count per set follows the events and the clears in their order at the partition, and a core reset sets it to the QDR copy as the reset leaves it (the started burst completed). In every state with no request outstanding, the QDR copy plus the partial equals the ghost count. This is the explicit loss of a core reset, and nothing else may lose or add a count.
- No command is lost, repeated or corrupted. The core must never take a command whose data a reset has cleared, and never take a command again after it has acknowledged it. From every state, a state with nothing outstanding can be reached, so no request waits forever.
- No reply to nothing. The host checks that every reply matches its outstanding command (operation, set and tag), and the parser must be waiting when a reply is accepted.
- No torn burst. The controller never holds a first beat that the block has forgotten, beat 1 carries the address of beat 0, and a first beat never arrives inside an open burst.
- Order. Partition responses, QDR read data and retirements pair with the oldest request they belong to, and no write overtakes an outstanding read of its address.
- No deadlock. A state in which no rule is enabled is an error. Only the idle state, with nothing outstanding, may stay as it is.

Decisions
~~~~~~~~~

The model has no clock, so the timing facts below stand in for it. Each is a property of the RTL or of the controller contract that the testbench must keep true.

.. list-table::
   :header-rows: 1

   * - decision
     - reason
   * - A partition holds at most one command, and the next is sent after the response to the previous one.
     - Commands to a partition are 32 cycles apart and each is answered within 8 cycles.
   * - The QDR write of a request goes out only after its command has reached the partition.
     - A command reaches the partition in fewer cycles than the shortest read latency.
   * - The merge waits for both the returned partial and the read data.
     - The RTL does not wait. It issues the read 5 cycles behind the command, so that at the shortest read latency the partial is already in the entry. The model does not check this margin.
   * - Initialization ends only after every read issued before the core reset has returned.
     - Initialization takes 128 cycles and the longest read latency is 116 cycles to beat 0.
   * - A clear issues a QDR read and writes zero when its data returns, and its reply is sent with its beat 1.
     - The interface pairs every read with one write. The RTL raises the clear's completion with beat 1.
   * - The synchronizers of the crossing are not reset, and each side sees the other's signals with any delay.
     - As in the RTL. A reset of one side leaves its view of the other side as it was.
   * - A burst that finishes through a core reset is not reported to the partition.
     - The partition has lost its in-flight list. The RTL clears its retire outputs in reset.

What it leaves out: the enable, status and injection commands, more than one partition (the round-robin frames of other partitions only delay this one), packets of more than one word, response words, a second reset of the same domain (a reset during initialization), both resets at once, SEC-DED, and every latency and rate. The cycle timing of the QDR port, including the margin of the merge, is left to the testbench.

Findings
~~~~~~~~

The plan states its reset rules for the mgmt side of the crossing only. The model shows that the core side needs the mirror rule: a raised acknowledge and its reply data must hold through a core reset until the request falls. Without it, the mgmt side can see an acknowledge that the reset has already cleared and take a reply from cleared registers, or the core can run a finished command a second time. The RTL already keeps the acknowledge while the mgmt side is out of reset. The plan is silent on the retirement of a burst that finishes through a core reset, and the model shows that it must not be reported. No other fault was found, and with every fix in place the run passes.

Each fix of the plan is a constant of the model. ``make model-murphi`` clears each in turn, and the run must stop on the error shown. The rule sequence of each counterexample is kept in ``tests/cases/murphi/`` as the scenario of a bench test.

.. list-table::
   :header-rows: 1

   * - fix taken out
     - counterexample
     - error
     - bench test
   * - request and data hold through a mgmt reset (R7)
     - clear of set 0 raised, the core sees the request, mgmt reset, the core takes the request
     - command corrupted in the crossing
     - mgmt reset while a clear waits in the crossing. Only the named set is cleared, exactly once.
   * - reply to an aborted command is discarded (R7)
     - partial read raised and taken, mgmt reset, the read completes and is acknowledged
     - reply arrives at a parser that waits for none
     - mgmt reset during an outstanding partial read. No response word follows the reset.
   * - a started burst finishes through a core reset (R6)
     - flush of set 0, beat 0 written, core reset
     - no torn burst
     - core reset in the cycle after a beat 0. The controller model sees a whole burst.
   * - no read until earlier read data has returned (R6)
     - flush of set 0 issues its QDR read, core reset, initialization ends, the old read data arrives
     - read data with no request
     - core reset with reads outstanding at the longest latency, then a flush in the first frame after initialization. Its merge uses its own data.
   * - acknowledge and reply data hold through a core reset
     - partial read of set 0 answered and acknowledged, core reset clears the acknowledge while the request is still up, the core takes the read again
     - command repeated
     - core reset within a few cycles after a clear or partial read completes. One response with the right contents, and the command runs once.
   * - no retirement across a core reset
     - flush of set 0 writes beat 0, core reset, beat 1
     - retire reaches a partition during initialization
     - core reset between the beats of a flush. No retire pulse reaches the partition during or after initialization, and the set is flushed again after initialization.
   * - no command reaches a partition before initialization ends (R8)
     - clear raised and seen by the core, core reset, the core takes the clear and sends it during initialization
     - command reaches a partition during initialization
     - command issued just before a core reset, and one in the first cycle after initialization ends.

Pipeline model
--------------

The model is ``model/murphi/scc_pipeline.m``. One rule firing is one rising edge of ``core_clk``. The rule's parameters are the contents of the IN registers in that cycle (an event, a command and a retire), and its body computes every register of the partition from the current state as the RTL does. The pin registers themselves are not modelled, since they only delay every input by one cycle.

.. list-table::
   :header-rows: 1

   * - part
     - state in the model
   * - RD
     - skid (command first, the event waits), operation select, match flags against EC, AD and WR
   * - EC
     - operation, set, flags, macro read data (old data when WR writes the same row on the read edge)
   * - AD
     - forward select of the AD register, the value written on the previous edge or the value written on the edge of the read, then the add with saturation
   * - WR
     - new value, class of the old value, counter write, class change
   * - class write
     - set and field of a class change, written into the bitmap one cycle after WR and sent to the scheduler
   * - counter store and bitmap
     - partial and one-hot class field per set
   * - summary
     - one bit per class and group, and the three registered set requests (class entry, rescan, park)
   * - scan
     - target registered in two steps (highest class with its groups, then the next group in turn), scan class, group and word, macro read stage, found stage
   * - nominee and successor
     - set and class of each
   * - in-flight list
     - set, occupied flag and class per entry, oldest first

Every run has two sets in two groups, two classes (a partial of 1 is class 0, a partial of 2 is class 1 and saturates), an in-flight list of two entries and one event per cycle at most. The runs differ in the command mix and the scan length.

.. list-table::
   :header-rows: 1

   * - run
     - words per group
     - commands
     - no-nominee bound
   * - pipeline
     - 1
     - clear of any set
     - 24 cycles
   * - pipeline_read
     - 1
     - partial read of any set
     - 24 cycles
   * - pipeline_scan
     - 8 (a set in the first only)
     - flush of the nominee
     - 40 cycles

A flush and a clear write the same zero and differ only in the response, which this model does not see, so a flush is a clear of the nominee and the clear run contains every flush. The scan size has the eight words of an RTL group. It is needed because a rescan reaches the summary three edges after its word is read and the scan target is two cycles older than the summary, so a rescan of word 0 is seen by the choice at the end of the same group's scan only when the group has seven words or more.

The environment is the top. It flushes only the nominee, sends no command for a set in its pending list (the in-flight list and the command in IN) except in the cycle that retires that set, sends no command while another is in EC, AD or WR, and leaves a cycle with neither event nor command between two commands. The last rule follows from at most 31 events and one command in any 32 cycles, and it empties the skid. A retire is sent only for the oldest entry and only while no command is in EC, AD or WR, so it may meet the class write of the retired set's own command but never a younger command in flight through the pipeline. A set that has saturated gets no more events. A separate rule stops all traffic once the counter pipeline is empty, after which the scheduler runs alone.

The model checks the following:

- Every event is counted exactly once. Each operation in AD must see the value of the AD register when the operation ahead of it in WR has the same set, and otherwise the value in the counter macro, since every older operation has written it by then. A set with nothing in flight in the pipeline must hold the value of its operations applied in RD order. An event that the skid cannot hold stops the run.
- The bitmap field of a set follows its partial once its last write has gone through the class write stage.
- An in-flight entry holds the occupied flag and class of its set's bitmap field once the set has nothing in the counter pipeline.
- No set is nominee or successor while it is in the in-flight list (R4), and a successor is held only beside a nominee.
- Every set with a nonzero class field is visible to the scan (R5). Its summary bit is set, or a registered set request for its class and group is pending, or it is nominee or successor, or it is in flight, or the scan or one of its read stages has yet to reach its word, or its write is in WR or the class write stage.
- No deadlock. Once traffic stops, a nonzero set outside the in-flight list must become the nominee within the bound of the run. A passing run shows that its bound is above every legal wait at its size. With 12 cycles a flush-only run stops on a set that is nominated late but not lost: a class 0 write and then a class 1 write to the same set each pass through the class write stage, the set request, the summary and the two target registers before the scan reads the word.

Decisions
~~~~~~~~~

The model follows ``scc_counter_pipe`` and ``scc_flush_scheduler`` where the plan is silent:

- The bitmap field is written one cycle after the counter write. A write that leaves the class unchanged writes no field.
- A class write to a set outside the in-flight list raises a class entry when the new field is nonzero. A class write to a set in flight updates that entry's occupied flag and class and raises no entry.
- The summary bit of a class and group is cleared on the edge of the first word's read. Class entries, rescans and parks are registered for one cycle before they set a bit, and a set wins over the clear.
- The scan target is the highest class with a summary bit and, one cycle later, the next group of that class after the last scanned group. A scan is wanted only if its class is above the successor's.
- A flush or clear in IN removes its set from the nominee and successor on the same edge, and the successor moves up when the nominee is dropped.
- A candidate in the in-flight list, or whose flush or clear is in IN, is neither taken nor rescanned.
- On a retire the oldest entry is offered when it is occupied and its set has no new flush or clear in IN. The offer is compared against the pair left after any drop of the same cycle, as a scan candidate would be, and is parked in the summary if not taken. A displaced successor is parked the same way.
- In a cycle with a drop or an offer the scan takes nothing, and every candidate found that is not in flight is rescanned. A held set found in another class takes that class (a refresh), the higher of the pair becomes the nominee, and the scan takes nothing in that cycle either.

What it leaves out:

- Partial reads together with flushes or clears in one run. Reads with flushes alone, even with an in-flight list of one entry, had explored 6.65 million states with 1.19 million queued when stopped at 400 s. Reads are run on their own, where they exercise the skid, the forwarding and the unchanged class, and a read never enters the in-flight list.
- Events to a saturated set. With them a flush-only run had explored 28.7 million states with 4 million queued at 300 s. Saturation itself is reached, and only the repeated events at the limit are left out.
- Clears at the scan size, where the scan runs with flushes only.
- The sweep, and the prune of a group's bits in the other classes. The model clears and sets only the bit of the scanned class. The RTL also takes a scan candidate in a cycle with a drop, which the model defers.
- Injection commands, SEC-DED and the error counters, and so the forced class write after an uncorrectable read and a refresh to a lower class.
- More than one set per bitmap word (the choice among the fields of a word), and a successor displaced by a third set (two sets never displace one another, so that rule is in the model but not exercised).
- Event lengths and colors (every event adds one), the count enable, initialization, and resets.

Findings
~~~~~~~~

Every run of the RTL as it stands passes, so the model finds no fault in it. Each rule below is a constant of the model. ``make model-murphi`` clears each in turn, and the run must stop on the error shown. The rule sequence of each counterexample is written to ``tests/cases/murphi/`` as the scenario of a bench test. The bench tests are ``+test=`` runs of ``tb/scc_tb.sv``.

.. list-table::
   :header-rows: 1

   * - rule taken out
     - counterexample
     - error
     - bench test
   * - forward from the AD register
     - two events to set 0 in consecutive cycles
     - operation sees a wrong partial
     - ``back_to_back`` (hits on one set at a distance of 1)
   * - forward of the value written on the previous edge
     - events to set 0 two cycles apart, with the skid between them
     - operation sees a wrong partial
     - ``back_to_back`` (distance 2)
   * - forward of the value written on the edge of the read
     - events to set 0 three cycles apart
     - operation sees a wrong partial
     - ``back_to_back`` (distance 3)
   * - a candidate in flight is not taken (R4)
     - set 0 found by the scan in the cycle its clear arrives, and nominated
     - no set nominated while in flight
     - ``flush_frames``
   * - a flush or clear removes its set from nominee and successor
     - set 0 cleared, retired and nominated, then cleared again while nominee
     - no set nominated while in flight
     - ``commands`` (a clear of the nominee)
   * - a candidate found and not taken sets its bit again (R5)
     - set 0 found in the cycle in which set 1 retires and is offered, so the scan takes nothing and set 0 keeps no bit
     - every occupied set is visible to the scan
     - ``flush_order``
   * - a retired set is offered to the nominee and successor
     - set 0 cleared, an event to it while in flight, then its retire
     - every occupied set is visible to the scan
     - ``flush_order`` (a set that grows while in flight must be flushed next after its retirement)
   * - a set in flight sets no summary bit
     - a set in the top class gets events while in flight, and a set of the lower class waits
     - no nominee while a nonzero set waits
     - ``flush_frames`` (one hot set flushed at every chance, with idle frames counted)

Without the retire offer, a set that gets events after its flush is lost once it retires. Its class writes set no summary bit while it is in flight, and nothing sets one after it. Without the suppression in flight, the RTL timing lets the scan loop: a set in flight in the top class sets its bit again from each class write and each rescan, so the scan reads its group over and over while a set of a lower class waits with no nominee. This is the loop that the previous version of the RTL had. The run that must show it is not yet conclusive (see Results).

The rule that a set request wins over the clear of its summary bit is no longer needed. Every set request now reaches the summary at least one edge after the bitmap field it stands for was written, so a scan whose first read clears the bit reads that field later in the same scan. The pipeline size with the rule taken out found no error (2,260,000 states explored in 120 s, unfinished). ``make model-murphi`` therefore has no run for it, and the constant stays in the model.

Results
-------

A run that must pass uses two threads on two pinned cores (``MURPHI_CPUS``, default 0-1) and stops after 300 s. Every run with a rule taken out uses one thread, so that it stops on the same shortest counterexample each time.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - message model
     - no error
     - 2,893,201
     - 48 s
   * - pipeline (clears)
     - no error
     - 7,405,326
     - 286 s
   * - pipeline_read
     - no error
     - 80,431
     - 2 s
   * - pipeline_scan
     - no error
     - 5,230,930
     - 154 s

The pipeline run is within 14 s of the limit, so a loaded machine can push it over. A flush-only run at the pipeline size, which the clear run contains, took 5,458,094 states and 311 s on one thread. Every run with a rule taken out stops on its expected error within 20 s, except ``pipeline_in_flight_summary``. That run had explored 5.36 million states with no error when it was stopped at 300 s, so it is left out of ``make model-murphi``, and the model does not show that it depends on the suppression. Its counterexample, if the loop exists at the scan size, lies more than 40 cycles after the traffic stops, and one thread does not reach that depth in five minutes. The same run with an in-flight list of one entry had explored 6.25 million states with no error at 300 s. Until a shallower form of this run is found, the suppression in flight is checked only by ``flush_frames``.
