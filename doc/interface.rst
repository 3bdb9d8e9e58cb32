Interface
=========

This is the port and register reference of ``scc_top`` and of its hardened partition ``scc_partition``. A testbench written from it alone must be able to check every count that the block keeps. Times are in cycles of the clock named for each port, and every input is sampled on the rising edge of that clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 900 MHz (1.111 ns). Clocks everything except the configuration front end.
   * - ``core_rst_n``
     - in
     - Asynchronous, active low. Synchronized inside the block to ``core_clk``.
   * - ``mgmt_clk``
     - in
     - 250 MHz (4.0 ns), asynchronous to ``core_clk``.
   * - ``mgmt_rst_n``
     - in
     - Asynchronous, active low. Synchronized inside the block to ``mgmt_clk``.

Both resets must be asserted together at power-up, for at least four cycles of the slower clock. Whatever state the registers power up in, no command is run and no response is sent until a command word is taken after the resets. Either reset can later be asserted alone. A reset asserted alone may be as short as one cycle of its clock. The effect of each is given under `Resets`_.

Event ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``ev0_valid``, ``ev1_valid``
     - 1
     - An event of pipeline 0 or 1 in this cycle. There is no ready.
   * - ``ev0_index``, ``ev1_index``
     - 11
     - Counter-set index. Bits 10:9 select a partition of the pipeline and bits 8:0 the set.
   * - ``ev0_length``, ``ev1_length``
     - 14
     - Packet length in bytes, 0 to 16,383.
   * - ``ev0_color``, ``ev1_color``
     - 2
     - 0 green, 1 yellow, 2 red. Code 3 is counted as red.

Pipeline 0 feeds partitions 0 to 3 and pipeline 1 feeds partitions 4 to 7, so the partition of an event is ``{pipeline, index[10:9]}`` and its QDR address is ``{pipeline, index}``. Each pipeline may assert valid in at most 31 of any 32 consecutive cycles. At that rate and without contention every event is counted exactly once, adding one to the packet partial and the length to the byte partial of its color.

An event is not counted while the core is in reset or initializing, or while its partition is disabled (see ``CFG_ENABLE``). The write of an event's count takes place at most 9 cycles after it is presented at the port, counted from the cycle in which it is presented to the cycle whose closing edge writes the count (8 in this design, 9 when it meets a command and waits in the skid).

QDR controller port
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``qdr_rd_valid``
     - out
     - 1
     - Read request in this cycle.
   * - ``qdr_rd_addr``
     - out
     - 12
     - Address of the read, ``{partition, set}``.
   * - ``qdr_rd_data_valid``
     - in
     - 1
     - A beat of read data in this cycle.
   * - ``qdr_rd_data``
     - in
     - 144
     - Read data beat.
   * - ``qdr_wr_valid``
     - out
     - 1
     - A beat of write data in this cycle.
   * - ``qdr_wr_addr``
     - out
     - 12
     - Address of the write, the same on both beats.
   * - ``qdr_wr_data``
     - out
     - 144
     - Write data beat.

Each address holds one full counter set of 288 bits in two beats. Each counter is 48 bits and wraps modulo 2^48.

.. list-table::
   :header-rows: 1

   * - beat
     - bits 47:0
     - bits 95:48
     - bits 143:96
   * - 0
     - green packets
     - green bytes
     - yellow packets
   * - 1
     - yellow bytes
     - red packets
     - red bytes

The block assumes the following of the controller, and the testbench's controller model checks the block against the same rules.

- Every request is taken in the cycle it is presented. There is no back-pressure.
- A read returns two beats in consecutive cycles, beat 0 first, and reads return in the order they were issued. Beat 0 arrives at least 4 and at most 112 cycles after the cycle of ``qdr_rd_valid``.
- A write is two beats in consecutive cycles with ``qdr_wr_valid`` high in both, beat 0 first. The block never splits a burst, also not across a core reset.
- A read is ordered after every write to the same address whose beat 1 was presented in an earlier cycle.

The block issues at most one read in any 4 cycles. Every read is followed, in issue order, by one write burst to the same address, except a read that a core reset cuts off (see `Resets`_). For a flush the written value is the read value plus the returned partial, field by field. For a clear it is zero.

Configuration port
------------------

All configuration ports are on ``mgmt_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``cfg_in_valid``
     - in
     - 1
     - A command word is offered.
   * - ``cfg_in_ready``
     - out
     - 1
     - The word is taken in a cycle where valid and ready are both high.
   * - ``cfg_in_last``
     - in
     - 1
     - Last word of a packet.
   * - ``cfg_in_data``
     - in
     - 32
     - Command word.
   * - ``cfg_out_valid``
     - out
     - 1
     - A response word is offered. Data and last stay stable until taken.
   * - ``cfg_out_ready``
     - in
     - 1
     - The response word is taken in a cycle where valid and ready are both high.
   * - ``cfg_out_last``
     - out
     - 1
     - Last word of a response.
   * - ``cfg_out_data``
     - out
     - 32
     - Response word.

A command packet is a single word. One command is handled at a time: after the last word of a packet is taken, ``cfg_in_ready`` stays low until the last word of its response has been taken. Every packet gets exactly one response, in order. A word may be withdrawn or changed until it is taken.

Command word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27:24
     - tag, returned in the response
   * - 23
     - ``CFG_INJECT`` only: flip two bits, ignored by the other commands
   * - 22:16
     - ``CFG_INJECT`` only: codeword bit to flip (0 to 127), ignored by the other commands. Codeword bits 119:0 hold the six partials, green packets in the lowest bits, and bits 127:120 the check bits.
   * - 15:12
     - reserved, write 0
   * - 11:0
     - argument: an address ``{partition, set}``, an enable mask in bits 7:0, or a partition in bits 2:0. The other argument bits are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - argument
     - action
   * - 1
     - ``CFG_CLEAR``
     - address
     - Clears the set's partial and writes zero to its QDR copy.
   * - 2
     - ``CFG_ENABLE``
     - mask
     - Bit p enables counting in partition p. The reset value is 0xFF.
   * - 3
     - ``CFG_READ``
     - address
     - Returns the set's partial without changing it.
   * - 4
     - ``CFG_STATUS``
     - partition
     - Returns the partition's error and status registers.
   * - 5
     - ``CFG_INJECT``
     - address
     - Rewrites the set unchanged, with one codeword bit (or two adjacent bits, the second at position+1 modulo 128) inverted in the macros.

Response words
~~~~~~~~~~~~~~

The first word of every response is a header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode of the command
   * - 27:24
     - tag of the command
   * - 23:20
     - status: 0 done, 1 unknown opcode, 2 packet longer than one word (whatever its opcode)
   * - 19:12
     - zero
   * - 11:0
     - ``CFG_CLEAR``, ``CFG_READ`` and ``CFG_INJECT``: the address. ``CFG_ENABLE``: the mask now in force, in bits 7:0. ``CFG_STATUS``: the partition, in bits 2:0. Zero when the status is not 0. Bits not listed are zero.

A command whose status is not 0 is not carried out, and its response is the header alone. For a longer packet, the words after the first are taken and discarded, and the response follows the last word.

``CFG_READ`` appends six words, one partial each, zero-extended: green packets, green bytes, yellow packets, yellow bytes, red packets, red bytes. ``CFG_STATUS`` appends two words.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 1
     - 15:0
     - corrected single-bit errors, saturating at 65,535
   * - 1
     - 31:16
     - uncorrectable errors, saturating at 65,535
   * - 2
     - 8:0
     - set of the last uncorrectable error
   * - 2
     - 12
     - an uncorrectable error has been seen since reset
   * - 2
     - 13
     - a partial has saturated since reset
   * - 2
     - 14
     - initialization has ended

Bits not listed are zero. The status registers are cleared by a core reset only.

Ordering of commands, events and flushes
----------------------------------------

Each partition runs every operation (event, flush, clear, partial read, injection) through one read-add-write pipeline in a single order. Where two requests meet on one set, the outcome follows from that order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Events to one set in consecutive cycles
     - Each is counted once. The second adds to the result of the first by forwarding.
   * - Event and flush, clear, read or injection reach a partition's pipeline in the same cycle
     - The command goes first, and the event is counted after it. A flush or clear therefore leaves that event in the partial.
   * - Event and command on the same set, seen from the ports
     - The order is free. Every event is counted exactly once, either in the partial that a flush or read returns, or in the partial left behind. After a clear it is counted only if it reached the pipeline after the clear.
   * - Clear or partial read of a set whose flush is in flight
     - The command waits until the flush's QDR write has gone out. The clear then writes zero after the flush's write.
   * - Flush of a set and a later flush of the same set
     - The second is not issued until the first has written the QDR copy.
   * - Command to a partition during initialization
     - Waits until initialization has ended, then runs.
   * - Two commands on the configuration port
     - Strictly one after the other.
   * - Injection and an event on the same set within three cycles after it
     - The event's read takes the set's value by forwarding, without the flipped bits, and writes a clean codeword, so the injected error is never read and is not counted. Software that tests the error path must keep events away from the set for four cycles after the injection.
   * - An uncorrectable error on a read
     - The data is used as read, counted in the status, and its set recorded. The next write of the set stores a valid codeword again.
   * - A partial that would pass its maximum
     - It holds at the maximum, and the partition's saturated bit is set.

Resets
------

A core reset alone (``core_rst_n`` low while ``mgmt_rst_n`` is high):

- loses every partial count and every flush in flight, then zeroes all counter and bitmap macros in 128 cycles after the reset ends, all macros in parallel;
- drops events from the start of the reset to the end of initialization;
- may still present a read request or a write beat 0 on the first 2 edges after ``core_rst_n`` falls, because the synchronized reset is registered once more before it reaches the port;
- lets a QDR write burst whose beat 0 has gone out finish its beat 1, sends no ``retire_valid`` to the partition for that burst, and issues no other QDR request until initialization ends;
- discards read data for requests issued before the reset, including those on the first 2 edges, and writes nothing back for them;
- leaves the QDR contents untouched;
- sets the enable mask to 0xFF and clears the status registers;
- handles a configuration command as in the table below.

.. list-table:: Configuration command at a core reset, while ``mgmt_rst_n`` is high
   :header-rows: 1

   * - command when ``core_rst_n`` falls
     - outcome
   * - waiting in the crossing, not yet taken by the core
     - Held, run once after initialization ends, one response.
   * - taken by the core and not finished (in the core's command engine, waiting for a frame or for its QDR write)
     - Lost in the core domain. The request is still up, so the command is taken again and run from the start after initialization ends, with one response from that run. A partial read returns the partial as it stands then. A clear can issue a second QDR read, but the read issued before the reset gets no write, so the clear writes zero to the QDR copy exactly once.
   * - finished, response not yet sent
     - Not run again. The core holds its acknowledge and reply data through the reset, so the response carries the data of the finished run. The response to ``CFG_ENABLE`` then shows the mask it set, although the reset has returned the mask to 0xFF.

A command is finished when its result is complete in the core: ``CFG_READ`` when its partial has returned from the partition, ``CFG_CLEAR`` when beat 0 of its zero write has gone out, ``CFG_INJECT`` when it has been sent to its partition, and ``CFG_ENABLE`` and ``CFG_STATUS`` one cycle after they are taken. A command that finishes in the cycle in which the reset takes effect counts as finished.

A response whose command was not finished is sent after initialization ends, within the response times below counted from the 133rd ``core_clk`` edge after ``core_rst_n`` rises. A core reset therefore delays a response by as long as it is held plus initialization, and never loses it. Whether a command caught by a core reset finished before it can be told from the ports only by when its response arrives.

A mgmt reset alone:

- aborts the packet being received and the response being sent, and holds ``cfg_in_ready`` and ``cfg_out_valid`` low. Either may still be high on the first two edges after ``mgmt_rst_n`` falls, and a word that meets ready on those edges belongs to the aborted packet or response;
- leaves counting, flushing and the enable mask running as before;
- runs once every command whose last word was taken before ``mgmt_rst_n`` fell, whether or not it had reached the core. Its response is discarded and not sent after the reset. A core reset that falls less than about two ``mgmt_clk`` cycles after ``mgmt_rst_n`` rises is taken as overlapping it.

The resets may overlap. A command caught by both runs at most once and gets no response, and later commands are handled normally.

After either reset ends, the first access is taken. Counting edges from the first ``core_clk`` edge that samples ``core_rst_n`` high as edge 1, events sampled on edge 132 or earlier are dropped and the event sampled on edge 133 is counted. Counting edges from the first ``mgmt_clk`` edge that samples ``mgmt_rst_n`` high as edge 1, ``cfg_in_ready`` rises after edge 4, and a word offered from then on is taken on edge 5. A command taken before the reset that has not yet reached the crossing's request keeps ``cfg_in_ready`` low until it has, which takes longer only when the crossing still holds a command cut by an earlier mgmt reset. A synchronizer can add one edge to either figure in silicon.

.. list-table:: Response time, in ``mgmt_clk`` cycles from the edge that takes the command word to the first edge at which ``cfg_out_valid`` is sampled high with the header, without a core reset
   :header-rows: 1

   * - command
     - without traffic
     - bound under full traffic
   * - unknown opcode or long packet
     - 2
     - 2
   * - ``CFG_ENABLE``, ``CFG_STATUS``
     - 7 to 8
     - 8
   * - ``CFG_INJECT``, ``CFG_READ``
     - 7 to 17
     - 200
   * - ``CFG_CLEAR``
     - 40 to 49 at a read latency of 112 cycles, about 0.28 fewer for each cycle less
     - 230

The response to ``CFG_INJECT`` is sent once the command has been issued to its partition, and the response to ``CFG_CLEAR`` once its QDR write has gone out.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``scan_en``
     - 1
     - 1 selects shift. Tied to 0 in functional mode.
   * - ``scan_in``
     - 2
     - Chain 0 is the ``core_clk`` chain through the top's own registers and all eight partitions. Chain 1 is the ``mgmt_clk`` chain.
   * - ``scan_out``
     - 2
     - Chain outputs.

In shift mode both clocks run at 100 MHz. No chain crosses clock domains.

Partition boundary
------------------

``scc_partition`` is hardened once and placed eight times. All its pins are on ``core_clk``. Every input is registered at the partition's pins (stage IN), and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - Clock.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from the top's synchronizer, active low.
   * - ``count_enable``
     - in
     - 1
     - Events are dropped while low.
   * - ``ev_valid``
     - in
     - 1
     - Event for this partition.
   * - ``ev_set``
     - in
     - 9
     - Set of the event.
   * - ``ev_length``
     - in
     - 14
     - Length of the event.
   * - ``ev_color``
     - in
     - 2
     - Color of the event.
   * - ``cmd_valid``
     - in
     - 1
     - Operation command, at most one in any 32 cycles.
   * - ``cmd_op``
     - in
     - 2
     - 0 inject, 1 flush, 2 clear, 3 read.
   * - ``cmd_set``
     - in
     - 9
     - Set of the command.
   * - ``cmd_flip``
     - in
     - 7
     - Inject only: codeword bit to invert.
   * - ``cmd_double``
     - in
     - 1
     - Inject only: invert bit ``cmd_flip`` + 1 too.
   * - ``retire_valid``
     - in
     - 1
     - The QDR write of this partition's oldest flush or clear has gone out.
   * - ``nom_valid``
     - out
     - 1
     - A nominee is offered.
   * - ``nom_set``
     - out
     - 9
     - The nominee, from the highest occupied class, class 0 included, so every nonzero partial reaches the QDR copy once events stop.
   * - ``rsp_valid``
     - out
     - 1
     - One-cycle pulse with the partial of a flush or read, exactly 4 cycles after ``cmd_valid``.
   * - ``rsp_partial``
     - out
     - 120
     - Returned partial, fields as in the partial store below.
   * - ``init_done``
     - out
     - 1
     - Initialization has ended.
   * - ``ecc_corrected``
     - out
     - 16
     - Status register.
   * - ``ecc_uncorrectable``
     - out
     - 16
     - Status register.
   * - ``ecc_error_set``
     - out
     - 9
     - Status register.
   * - ``ecc_error_seen``
     - out
     - 1
     - Status register.
   * - ``saturated``
     - out
     - 1
     - Status register.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - One ``core_clk`` chain.

A partial is 120 bits, least significant first: green packets (17), green bytes (23), yellow packets (17), yellow bytes (23), red packets (17), red bytes (23).

The partition accepts a command only after ``init_done``. It never nominates a set between the arrival of its flush or clear and the matching ``retire_valid``, and it drops a set from its nominee and successor when a flush or clear of that set arrives. ``retire_valid`` pulses once for every flush and clear, in the order they were sent, and at least 6 cycles after its command, except for a burst that finishes through a core reset, which is not retired. A retired set of a higher class than the nominee, or any nonzero retired set when there is no nominee, is on ``nom_set`` 2 cycles after ``retire_valid``, so a set that stays the largest is flushed again in the fourth frame after its last flush.
