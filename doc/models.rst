Protocol models
===============

Two Murphi models check the ring protocol of Murrelet-RSE ahead of its RTL. ``model/murphi/messages.m`` holds the messages between the transport link, the engine, the ring manager and host memory. ``model/murphi/pipeline.m`` holds the arrival context pipeline cycle by cycle. ``make model`` translates both with rumur, compiles the verifiers with ``cc -O2 -mcx16`` and runs them one after the other on four threads, each with a limit of 300 s. The target fails when a model reports an error, crashes or runs out of time. Outputs go to ``build/model``.

Message model
-------------

The model has two rings. Ring 0 takes every packet kind: an SOF packet, an EOF packet, a whole frame, an SOF inside an open frame (the case of a lost EOF), a continuation outside a frame, and packets with too few or too many beats. Its descriptors name buffers of one or two lines, and it can be disabled, re-enabled, or its manager can stop answering for good. Ring 1 carries whole one-line frames into one-line buffers, one posted at a time, and loads the shared resources. Each packet carries one line of payload, and frames are at most two lines long. With ``SPLIT_FIRST_LINE`` true an SOF packet of ring 0 outside a frame may store its line as two entries, a piece that the open-line store evicted and the rest of the line, so a claim can hold a line written in pieces.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - frame buffer
     - 7 entries, reserve 2
   * - line limit
     - 1 entry
   * - limit hold
     - one, for either ring
   * - credits and cached descriptors
     - 2 per ring
   * - host buffers
     - 2 for ring 0, 1 for ring 1
   * - AXI writes and completions in flight
     - 2, in one in-order queue
   * - completion link
     - 1 message
   * - descriptor link
     - 1 descriptor

A completion waits in the AXI queue behind every write issued before it, which stands for the rule that a buffer completes only after its B responses. Any message that its receiver does not expect stops the run: a descriptor beyond the credits, a descriptor for a disabled ring, a completion out of order, a credit above two, or a write to a buffer that the engine does not own.

A header at its ring's limit is discarded only when the ring is starved. Otherwise the packet is accepted and raises the limit hold, which closes the link until the held ring's count falls below the limit, the ring is enabled or disabled, or the wait runs out. The model has no clock, so the wait is abstracted. A manager that has not stopped is taken to answer within the wait, so the wait runs out only for a ring whose manager has stopped (rule ``manager stops``, which can fire at any point after the enable), while that ring has fewer than two cached descriptors and no descriptor on the link, and the model lets it run out in the step in which these first hold. The ring is then starved until a header of it is accepted below its limit, or it is enabled or disabled. The hold falls in the step that takes the count below the limit, a cycle before the engine's registered compare. The rest of a packet with too many beats waits at the port behind a hold that its own header raised. ``TAKEN_BEHIND_HOLD`` sets how many packets whose beats the port had taken before the hold rose still pass.

The model checks the following:

* ownership: a host buffer is written only between its descriptor and its completion, and never after a disable has returned it,
* data: a frame starts at the first line of a fresh buffer, and each line lands next in its frame's own buffer or at the start of the ring's next buffer,
* order: completions of a ring arrive in descriptor order, with the byte count written and the frame end bit set for every error status,
* credits: the ring manager never holds more than two for a ring,
* no loss: a packet of a ring whose manager has not stopped is never discarded at the limit, and the hold names an enabled ring,
* deadlock (a liveness property): from every reachable state, a state can be reached in which no hold is raised, the link accepts packets and every ring whose manager has not stopped has drained. A ring whose manager has stopped therefore cannot keep the link or the frame buffer from the other ring.

The line limit takes one of several forms, chosen by five constants. With ``LIMIT_UNCOVERED`` true it applies to the uncovered lines. ``COUNT_AT_STORE`` true, the committed setting, keeps the count as the engine does. Each entry is marked when it is stored: placed, when the ring has no counted entry and the drain can place it in the ring's buffers as they stand; in the claim, when it opens the claim or joins it while the claim's frame is open; and waiting otherwise, which also turns the claim's entries to waiting. A descriptor that fills is given to the claim, whose entries that its buffer takes become placed. ``GRANT_TO_CLAIM`` false gives it to none, the rule before review row T1. ``NEED_IN_LINES`` true judges the claim by the host lines that its entries touch, so the two pieces of a line take one line of the buffer, and false takes one line for each entry, the rule before review row U2. With ``COUNT_AT_STORE`` false the count is formed afresh at each check: ``COVER_BY_PLACEMENT`` true counts as covered only the entries that the drain can place in the ring's buffers as they stand, so a frame end gives up the rest of its buffer and an end marker without a buffer in use takes a whole descriptor, and ``COVER_BY_PLACEMENT`` false takes the entries held less the free lines of the buffer in use and of the cached descriptors, floored at zero. With ``LIMIT_UNCOVERED`` false the limit applies to every entry held, and ``LIMIT_WITH_BUFFER`` true then restricts it to rings without buffers.

Three invariants check the count kept at store against a placement of every held entry afresh: the count is never below the entries that the placement leaves without a buffer, it equals them while no entry is waiting, and counted entries are always the newest that a ring holds. The engine relies on the last one to tell from its count alone whether an entry that leaves was counted.

Partial lines other than the split first line, packets longer than one line, host write errors and resets are not modelled. Ring 0 has two host buffers, so it holds at most four free host lines. With three, the runs of the uncovered-lines limit did not finish in 300 s, as the table of runs shows. With the limit hold the model was cut down further to stay near five minutes: the split first line, the packets taken behind the hold (``TAKEN_BEHIND_HOLD`` 0, so a header of the other ring at its limit during a hold is not reached) and ring 1's second host buffer are left out. The split first line was checked by the model before the hold, whose run is in the table of runs.

Pipeline model
--------------

One rule firing is one clk_core cycle. Beats arrive at the port while ``tl_ready`` is high, wait in the two-entry skid buffer and are taken at A1, where each becomes a one-beat packet of one of two rings (7 and 9 in the cases below). A configuration access can be requested whenever none is pending and takes the A1 slot under the rule of the specification. A2 to A6 move every cycle. The context table holds each ring's offset modulo 4. The macro is read from A1 with its data out at A2, and a read and a write of one address in one cycle return the old word. The A3 result is registered and written from A4. A3 adds the packet's bytes to the newest result of the same ring among the packets at A4, A5 and A6, or else to the data read from the macro. The operation at A6 releases up to two lines (a configuration access up to one) into a queue of 19 places, and the list manager may take one line in any cycle. ``tl_ready`` is registered from the skid count and from the queue holding at most 3 lines, and configuration accesses wait for the same room. There are no other stalls or bypasses.

The model checks that every packet sees at A3 the offset left by all earlier packets of its ring, that no beat waits at A1 twice (it would then reach A6 eight cycles after the port), and that the queue and the skid buffer never overflow. Configuration accesses do not write the context in the model, and the free-line reserve is left out, because its derivation counts the same operations as the queue bound. The constants ``QUEUE``, ``ACCEPT_HELD``, ``FORWARD_DEPTH`` and ``CONFIG_NEW_HEAD_ONLY`` select the variants in the table of runs.

Rules taken from the models
---------------------------

Each of these rules was needed to write a model that passes, and the specification states all of them:

1. A zero-byte end marker takes one frame-buffer entry until the drain reaches it. A header beat can release the truncation marker of the frame that it closes as well as its own lines, and the last beat of a packet with too many beats releases a length marker, so the reserve counts both markers.
2. The line limit applies to the ring's uncovered lines. Free host lines cover an entry only where the drain will put it. A descriptor that arrives after the entries that need it must be given to them, or the count stays above the entries that no buffer takes, which under a long fabric stall discards a ring whose buffers take everything it holds. The free lines of the buffer in use cover only the frame open in it, a frame end gives up the rest of its buffer, the next frame starts in a fresh descriptor, and an end marker that finds no buffer in use takes a whole descriptor for zero bytes. The floored difference between entries and free lines that the specification gives counts lines that no held entry can use, and the model fails with it. With 64 KB buffers and one-line frames, one cached descriptor would cover 1024 entries, more than the frame buffer holds. A ring then holds at most its limit less one plus the lines of one packet plus two markers beyond what its buffers take, and a ring without buffers blocks no other ring as long as these figures, summed over the enabled rings, leave at least the reserve free.
3. On a disable, every entry of the ring that is still in the frame buffer is dropped, end markers included. A zero-byte completion that was waiting for a descriptor is dropped with them, and status 5 takes its place.
4. RING_STATUS.idle rises only after the ring's last completion has been transferred on the completion link.
5. The ring manager writes the disable only after its last descriptor to that ring has been transferred on the descriptor link, and sends none to the ring until it enables it again, because a descriptor for a disabled ring is discarded without a completion.
6. A frame whose last buffer filled and completed before a disable, on a ring with no cached descriptor, gets no completion with the end bit. The ring manager treats a disable as the end of every open frame.
7. The zero-byte completion takes the next cached descriptor into use, so its credit goes out before the completion.
8. With the write-back registered and the old word read on a same-cycle collision, a read issued at A1 misses the updates of the three packets ahead of it. A3 therefore compares against the results at A4, A5 and A6, newest first.
9. Nothing past A1 waits, so the queue must hold the lines of every operation that can still reach A6 after the last cycle with room. With ``tl_ready`` registered behind that room these are eight operations, and the queue with its output register needs 3 + 16 = 19 places. With 18 places, or with room up to 4 lines, the model finds an overflow.
10. A configuration access may take A1 only ahead of a beat that has not yet waited. Otherwise two accesses two cycles apart hold one beat at A1 twice.
11. A claim must be judged by the host lines that its entries touch. Taken as one line for each entry, a claim with a line written in pieces is found too big for a buffer that takes it whole, and its entries stay counted.
12. With the line limit discarding every header at the limit, a ring whose manager answers loses frames (the model fails after 14 states). With the limit hold, a ring whose manager has stopped keeps the packet accepted at its limit, with its truncation marker and, for a packet with too many beats, its length marker, besides what rule 2 counts. The frame buffer must hold these entries of every ring that can stop, beyond the reserve: at 5 and 6 entries ring 0 fills the frame buffer past the reserve and the link stays closed to ring 1, and at 7 entries the model passes.

Counterexamples and testbench cases
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Model setting
     - Counterexample
     - Testbench case and expected result
   * - ``FORWARD_DEPTH`` 1 (the A3 loop alone)
     - a one-beat packet of ring 7, an idle cycle, a second one-beat packet of ring 7; the second packet reads the old offset
     - one-beat packets of ring 7, ring 9, ring 7 back to back, each ring inside its own frame, then ring 7, idle, ring 7; host bytes of every frame land at consecutive offsets
   * - ``FORWARD_DEPTH`` 2 (A4 and A5)
     - ring 7, two idle cycles, ring 7; the second packet misses the first
     - ring 7, ring 9, ring 9, ring 7 back to back, and ring 7, two idle cycles, ring 7; host bytes as above
   * - ``QUEUE`` 18 (one place short), or ``ACCEPT_HELD`` 4
     - the queue holds the most lines that still give room, no line is taken, and the eight operations that follow each release two lines
     - ``OPEN_LINES`` 2, four rings stopped at offset 56 of their frames, then one-beat 12-byte continuations of the four rings in turn, each filling its line and evicting another ring's partial line, alternating with 52-byte continuations that bring each ring back to offset 56; host bytes land at consecutive offsets and no beat reaches A6 later than seven cycles after the port. The list manager takes a line in almost every cycle, so this case reaches the queue bound only in part
   * - ``CONFIG_NEW_HEAD_ONLY`` false
     - a beat waits at A1 behind a configuration access while a second beat enters the skid buffer; a second access, accepted the cycle after the first one left A1, takes A1 ahead of the second beat, which has already waited once and reaches A6 eight cycles after the port
     - none: configuration accesses come from APB and reach the pipeline several clk_core cycles apart, so two of them two cycles apart cannot be produced at the ports
   * - ``LIMIT_WITH_BUFFER`` true (the limit only for rings without buffers), 3 entries
     - ring 0 holds its limit but still has one cached descriptor, so its next packet is accepted; an earlier error end then takes that descriptor for a zero-byte completion; ring 0 gets no more buffers and its two entries leave less than the reserve free, so the link stays stalled for ring 1
     - ring 5 with one cached descriptor and no more to come receives one frame until the frame buffer reaches the reserve, then ring 0 sends whole frames; ring 5's packets past its limit are discarded and counted once the limit wait has run out, ring 0's frames complete, and a watchdog fails if ``tl_ready`` stays low for 10,000 cycles
   * - limit for every packet, 4 entries
     - ring 0 has no buffer and holds nothing; an SOF packet with too many beats arrives inside its open frame and adds a truncation marker, a line and a length marker, which leave one entry free
     - ring 5 without descriptors, inside a frame and one line under its limit, receives an SOF packet with too many beats; then ring 0 sends whole frames; ring 0's frames complete and ring 5 holds no more than the rule 2 figure

   * - ``COVER_BY_PLACEMENT`` false (free host lines as cover)
     - ring 0 holds one whole frame and has no buffer. A descriptor of two lines arrives and is the ring's last. With the cover of two lines the ring accepts an SOF packet and then a second SOF packet, which adds a truncation marker and its line. The whole frame takes the descriptor and gives up its second line. A third SOF packet is then discarded and adds a limit marker, and the ring holds four entries without a buffer, which leave one entry free
     - ring 5 with limit 1 and no descriptor receives a one-line whole frame. One descriptor of 2 lines follows, and no more come. With ``axi_awready`` held low, ring 5 receives three one-line SOF packets. Then ``axi_awready`` rises and ring 0 sends whole frames. Expect, with the placement count, the second SOF packet of ring 5 to hold the link at the limit and the third to be discarded after the limit wait, and ring 0's frames complete, with a watchdog that fails if ``tl_ready`` stays low for 10,000 cycles. A count of free host lines accepts the second packet. The drain must be held (the write FIFO full), since with ``axi_awready`` alone held low the frame leaves through the 64-beat write FIFO before the SOF packets arrive
   * - ``DROP_MARKERS_ON_DISABLE`` false (the disable drops lines but keeps end markers)
     - ring 0 has an error end waiting for a descriptor when it is disabled; descriptors for the ring are no longer sent, so the marker and the disable behind it never complete and the ring never becomes idle
     - ring 5 without descriptors, whose open frame filled its last buffer, receives an SOF packet and is then disabled before a descriptor arrives; expect no status 1 completion, RING_STATUS.idle within 10,000 cycles, and a clean start after the ring is enabled again
   * - ``GRANT_TO_CLAIM`` false (a descriptor that arrives is given to no counted entry)
     - ring 0 is enabled and posts a one-line descriptor, which waits on the descriptor link; an SOF packet arrives first and its line is counted; the descriptor fills and the line stays counted although the buffer takes it
     - the limit run's ring 3, limit 64, with ``axi_awready`` low and the drain stopped behind ring 0's frame: a 256-byte SOF packet, its one 64 KB descriptor filled 12 cycles after the first line, then 40 continuation packets; expect no discard with more than 64 lines held, and every byte written once ``axi_awready`` rises. Ring 7, limit 5, 64-byte buffers, sends a frame longer than its two late descriptors under the same stall; the fourth one-line packet holds the link until the descriptors that follow, and nothing is discarded. Every spare ring, limit 1, 4-line buffers, gets its first descriptor after its first line and its second one later; expect no discard through seven lines. On the RTL before the grant ring 3 was closed at the limit after 17 packets and ring 7 after one
   * - ``NEED_IN_LINES`` false (a claim needs a line for each entry)
     - ring 0's SOF packet stores its line as an evicted piece and the rest of the line, both counted in the claim; a one-line descriptor fills, and by entries the claim needs two lines, so the buffer is given the piece alone and the rest of the line stays counted although the buffer takes it
     - the backlog_reset_limit run's rings 21, 22 and 23, with ``OPEN_LINES`` 2, send 20-byte packets in turn with the drain stopped, so ring 21's lines are written in about four pieces each; ring 21, limit 32, gets one 16-line descriptor after 16 of its 48 packets; expect its 15-line frame written whole with no discard. On the RTL before the need, ring 21's frame was closed at the limit with 800 of its 960 bytes
   * - ``LIMIT_HOLD`` false (every header at the limit discarded)
     - ring 0 is enabled and receives an SOF packet before its first descriptor; its next packet finds the count at the limit and is discarded although the manager answers
     - backlog_reset_limit: ring 2 at the reset limit of 128, each descriptor 4 cycles after its credit, B responses within 8 host cycles, 1,500 back-to-back 13-byte whole frames; expect every frame at the start of its own buffer, in order, and no discard. On 6a6f2c1 the first wrong host byte comes at 1,997.6 ns. The credits run's ring 12, limit 4, gets each descriptor 3,000 cycles after its credit; expect no discard and a beat waiting at least 2,500 cycles at the port
   * - frame buffer of 5 or 6 entries with the limit hold
     - ring 0 reaches its limit, its manager stops, and an SOF packet inside the frame (or a packet with too many beats) is accepted at the limit and raises the hold; the wait runs out, the ring keeps the packet's line and markers, and the free entries stay below the reserve, so ring 1 never sends again
     - the limit run's ring 16, limit 8, no descriptor: the packet at the limit holds the link for 4,032 to 4,160 cycles, then ring 0's eight frames complete and ring 16's next packets are discarded without a hold (no beat waits over 200 cycles); one descriptor that leaves the ring at its limit does not clear the starved flag, and its next packet is discarded; once descriptors cover every entry, a packet below the limit clears the flag, and the ring's next packet at the limit is accepted and holds the link until more descriptors come
   * - ``IDLE_AFTER_LINK`` false (idle after the B responses alone)
     - ring 0 has one cached descriptor and is disabled; its zero-byte status 5 completion waits on the completion link while idle rises, and the ring is enabled again with that buffer still outstanding
     - ring 5 with one cached descriptor is disabled while ``cl_ready`` is held low; RING_STATUS.idle must stay 0 until the status 5 completion has been transferred

Runs
----

Times are for four threads, except those of the pipeline model and of the limit hold, which are for two, and those of the count kept at store and of the split first line, which are for three. The runs of the limit hold shared the machine with other work (load average 4 to 10), with the cuts stated above, and the runs at 5 and 6 entries were made while a descriptor still cleared the starved flag. With the committed rules the message model passes, in 378 s on two threads, over the 300 s limit of ``make model``, which runs on four. The settings other than the committed one are run by editing the constants in a copy of the model. The rows marked with three buffers were run with three host buffers for ring 0, and the rows without ``LIMIT_UNCOVERED`` were run with it false. The rows from ``COVER_BY_PLACEMENT`` false on were run before the count kept at store was added, which is the model with ``COUNT_AT_STORE`` false. The run of ``LIMIT_WITH_BUFFER`` at 5 entries ended undecided, so its counterexample comes from the 3-entry run.

.. list-table::
   :header-rows: 1

   * - Model
     - Setting
     - States
     - Time
     - Result
   * - messages
     - as committed (limit hold, 7 entries)
     - 2,871,258
     - 378 s
     - no error
   * - messages
     - ``LIMIT_HOLD`` false
     - 14
     - below 1 s
     - packet of a ring whose manager answers discarded at the limit
   * - messages
     - limit hold, 6 entries
     - 2,439,675
     - 226 s
     - liveness violated
   * - messages
     - limit hold, 5 entries
     - 1,735,508
     - 145 s
     - liveness violated
   * - messages
     - before the limit hold (``NEED_IN_LINES`` true, split first line, 5 entries, two buffers for ring 1)
     - 3,301,132
     - 222 s
     - no error
   * - messages
     - ``NEED_IN_LINES`` false
     - 117
     - below 1 s
     - count above the unplaced entries with none waiting
   * - messages
     - ``COUNT_AT_STORE`` true, before the split first line
     - 2,264,684
     - 169 s
     - no error
   * - messages
     - ``GRANT_TO_CLAIM`` false
     - 68
     - below 1 s
     - count above the unplaced entries with none waiting
   * - messages
     - ``COUNT_AT_STORE`` false (``COVER_BY_PLACEMENT`` true)
     - 2,160,524
     - 59 s
     - no error
   * - messages
     - ``COVER_BY_PLACEMENT`` false
     - 3,157,772
     - 95 s
     - liveness violated
   * - messages
     - ``COVER_BY_PLACEMENT`` false, three buffers
     - over 31,800,000
     - 300 s
     - did not finish
   * - messages
     - ``COVER_BY_PLACEMENT`` false, three buffers, one buffer for ring 1
     - 10,570,000
     - 300 s
     - liveness check did not finish
   * - messages
     - ``COVER_BY_PLACEMENT`` true, three buffers
     - 24,260,000
     - 300 s
     - liveness check did not finish
   * - messages
     - limit for every packet, three buffers
     - 3,363,108
     - 98 s
     - no error
   * - messages
     - ``LIMIT_WITH_BUFFER`` true, 3 entries, three buffers
     - 5,117,072
     - 146 s
     - liveness violated
   * - messages
     - limit for every packet, 4 entries, three buffers
     - 3,271,164
     - 89 s
     - liveness violated
   * - messages
     - ``LIMIT_WITH_BUFFER`` true, 5 entries, three buffers
     - over 26,000,000
     - 300 s
     - did not finish
   * - messages
     - ``DROP_MARKERS_ON_DISABLE`` false, three buffers
     - 4,014,440
     - 139 s
     - liveness violated
   * - messages
     - ``IDLE_AFTER_LINK`` false, three buffers
     - 3,944
     - below 1 s
     - idle with a buffer outstanding
   * - pipeline
     - as committed
     - 598,145
     - 33 s
     - no error
   * - pipeline
     - ``QUEUE`` 18
     - 573,885
     - 25 s
     - line queue overflow
   * - pipeline
     - ``ACCEPT_HELD`` 4
     - 613,103
     - 24 s
     - line queue overflow
   * - pipeline
     - ``CONFIG_NEW_HEAD_ONLY`` false
     - 445
     - below 1 s
     - beat waits at A1 twice
   * - pipeline
     - ``FORWARD_DEPTH`` 2
     - 903
     - below 1 s
     - offset missed
   * - pipeline
     - ``FORWARD_DEPTH`` 1
     - 2,729
     - below 1 s
     - offset missed

The RTL keeps the count incrementally, as the committed model does, and keeps the claim's need in host lines. After a grant that does not fit, the model marks every entry of the buffer's lines placed, while the RTL takes one entry off its count for each of those lines and the rest as the drain takes them. Where those lines were written in pieces the RTL's count is then higher than the model's, never lower, and it discards no later than the model does.

Write FIFO flush proof
----------------------

``make proof`` runs a SymbiYosys proof of ``rse_write_fifo`` on its own (``formal/write_fifo.sby``, smtbmc with z3, k-induction at depth 12, outside CI), with both clocks and both resets free and the beat macros replaced by a stub, because the data plays no part in the flush. It proves that once the flush for a host reset has settled for two core cycles (the second stage of the ``core_settle`` shift register set), no two-beat write is half taken (``in_write`` is 0). The ``!in_write`` term of ``core_flush_complete`` therefore never changes the flush, and a mutant that removes it cannot be seen at the ports. The proof assumes what the drain guarantees: the upper beat of a two-beat write is presented, without a start flag, from the cycle after the lower beat is taken. It also assumes that the core side is in reset while ``clk_rst_n`` is low, which the core reset synchronizer makes so at once. Without the first assumption the property fails at step 7, and the file's second task, which removes it, passes only when that failure is found. Both tasks take a few seconds.

AXI writer proof
----------------

``make proof_writer`` runs a SymbiYosys proof (``formal/axi_writer.sby``, abc pdr, outside CI) of ``rse_axi_writer`` against its version before the W skid buffer, the spare address register and the B buffer (``formal/axi_writer_reference.sv``). Both writers read one command queue of four entries through their own pointers, and every other input is free. The queue is emptied while reset or flush is high, because the write FIFO shows no command during a flush and is empty after it.

.. list-table:: Tasks of the AXI writer proof
   :header-rows: 1

   * - Task
     - Assumption
     - Proved
   * - ``room``
     - the return path always has room
     - ``axi_aw*`` and ``axi_w*`` (fields and data while valid), ``read_request``, ``axi_bready`` and ``writer_idle`` equal in every cycle, and each response pushed one cycle after the reference pushes it, with its error bit, unless a flush or reset has started
   * - ``free``
     - none
     - AW, W and ``read_request`` equal in every cycle, at most two responses held, each pushed in order with its error bit in the first cycle with room and no flush or reset
   * - ``unflushed``
     - the queue is not emptied by a flush
     - must fail: the spare register's command is dropped while the reference still finds it in the queue

``room`` takes about five minutes and the other two tasks about two. ``command_pop`` is not compared, since the writer now pops a command while its address waits at the port.
