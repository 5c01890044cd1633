Design review
=============

Each row is a fault found by working a concrete case through the design before its RTL, with its severity, the change it led to and the test or run that covers it (rows R1 to R9 from the review of the first plan, S1 to S6 from a second review of the plan, T1 to T3 from the review of the later changes to the line limit, the stall and the open-line store, U1 to U10 from the review of the line-limit claim, L1 to L6 from the review of the limit hold).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An AXI write with two beats has its address and first beat accepted and ``axi_wready`` is low when ``core_rst_n`` asserts. Flushing the FIFO cuts the write in half, and B responses owed for old writes later complete new buffers early.
     - critical
     - The writer finishes every write whose address it issued, with zero strobes for beats it no longer holds, issues no new address and absorbs the owed responses before it acknowledges. The core leaves reset only after the acknowledgement.
     - resets, reset_lengths
   * - R2
     - With ten lines queued and ``axi_wready`` low, ``clk_rst_n`` alone restarts the core pointers at 0 while the host read pointer stays at 40, so the host issues 88 stale writes.
     - critical
     - Either core reset, as a level, requests the flush of R1, and the core stays in reset until the host acknowledges.
     - resets, reset_lengths
   * - R3
     - A packet of Length 0 (256 bytes) ends on beat 10. Its offset has already moved by 256 and two lines are stored, so bytes never received are counted.
     - serious
     - No discard. The frame is closed with status 2 at the last beat with the bytes actually received, later beats are dropped and the ring waits for an SOF.
     - errors
   * - R4
     - The EOF packet of a ring is lost to a bad HEC and a whole frame follows. The new frame overwrites the old buffer, or the old open line is never drained and the ring stalls.
     - serious
     - An SOF inside a frame first closes it as truncated, releases its open line with an error end flag and completes its buffer with status 1.
     - errors
   * - R5
     - A freed descriptor slot is reported only by the completion, after the B response, so a ring of back-to-back 256-byte frames falls to about 70 cycles per packet. Holding ``dl_ready`` for a full ring instead can deadlock the link.
     - serious
     - Two credits per ring, one returned when the drain takes a descriptor into use. A descriptor without a credit is accepted, discarded and counted.
     - credits, workload
   * - R6
     - A ring without buffers fills the frame buffer to the reserve after about 120 packets and ``tl_ready`` falls for every ring. If software posts its buffer in reply to another ring's frame, the link deadlocks.
     - serious
     - A per-ring line limit in a register. A ring at its limit holds the link while it waits for descriptors. Once its wait of 4,096 cycles runs out, a packet of the ring at its limit is discarded and counted, and its frame is closed with status 3.
     - limit
   * - R7
     - One-beat packets of rings 7, 9 and 7. With a registered write-back the third packet reads the context before the first one's update and reuses its offset, overwriting 12 bytes.
     - medium
     - A3 compares against every operation whose write-back its read can miss, which with this macro is the three at A4, A5 and A6.
     - forward
   * - R8
     - M6 and M8 are both horizontal, so an M6 to M8 grid joined only through M7 vias is nearly open. A line macro fed by sparse M5 straps alone drops about the whole 3% budget.
     - high
     - Vertical M7 straps at the mesh pitch, M6 at 10 um or less over the macro row, an M5 pair in every macro channel, and layer resistances for M8 and M9.
     - power-grid check after the grid stage, IR check
   * - R9
     - AXI outputs keep 195 ps after a 367 ps clock arrival, and link outputs from mid-die miss Gen4 by about 25 ps.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, so the insertion delay does not consume them. Every link and AXI output comes from a flop at its edge.
     - report_checks at the clock-tree stage, not yet run
   * - S1
     - Ring 3 has a buffer in use and two cached descriptors, its limit is 64, and the fabric holds ``axi_awready`` and ``axi_wready`` low for 0.4 us. After about 272 cycles of 256-byte packets the ring holds 64 lines, and its next packet is discarded with about 380 lines free.
     - serious
     - The limit counts only the ring's uncovered entries, those that no buffer in use or cached descriptor will take, found by placing each entry as the drain will when it is stored. A ring whose buffers take what it holds is stalled by the free-line reserve until the fabric moves. Discarding only rings with no buffer at all, the first fix tried, let a ring with one small buffer strand lines in the message model.
     - limit, review
   * - S2
     - Both FIFO pointers are at 40 when ``core_rst_n`` falls, and the next clk_core edge clears the write pointers. The host can see pointer 0 before the flush request and issue a stale write. A host reset that clears a B pointer can likewise look like responses received.
     - critical
     - The crossing pointers of the side in reset are frozen until the other side acknowledges that it ignores them, then cleared with the clock running. The flush request is held until then.
     - resets, reset_lengths, review
   * - S3
     - 64 rings each receive a 56-byte SOF packet and most partial lines are evicted. Then 64 one-beat 12-byte EOF packets each queue two lines, 128 lines in 64 cycles against one line write per cycle, and nothing stops the link.
     - critical
     - A1 to A6 stall together whenever the line queue lacks room for the two lines one beat can release.
     - review, interleave
   * - S4
     - A ring is disabled with an open frame, queued lines and cached descriptors, and what becomes of them is not defined.
     - serious
     - The open frame closes with status 5, the ring's lines are dropped unwritten, the buffer in use and each cached descriptor complete with status 5, and idle rises after the last B response and the last completion's transfer.
     - registers, review
   * - S5
     - Port timing ignores the partner's clock insertion delay. A Gen4 transport input is allowed 1000 + 380 - 30 - 350 = 1000 ps inside the block against a real 620 ps.
     - serious
     - A project timing check of every port path, setup and hold, with the partner's clock at the same insertion delay as the block's (380 ps for clk_core, 350 ps for the others).
     - project port-timing check at the layout stage, not yet run
   * - S6
     - With 256-byte buffers, a 256-byte SOF packet without EOF fills and completes its buffer, then another SOF closes the frame with an error. There is no open line and no buffer to report it.
     - serious
     - A zero-byte end marker goes into the line list. The drain completes the next descriptor with zero bytes, the error status and the frame end bit.
     - review, errors
   * - T1
     - Ring 3 (limit 64, 64 KB buffers) stores its first entry a few cycles before its first descriptor arrives, so that entry and every later one count as uncovered until the ring holds nothing. The fabric then holds ``axi_awready`` low, the ring never empties, and about 0.41 us later its packets are discarded at the limit although one cached buffer has about 1,000 free lines. The same follows whenever a frame starts while both cached descriptors are claimed and a refill is on its way. It also follows with no stall at all: one ring sending back-to-back 13-byte whole frames at the reset limit of 128, with ``axi_awready`` always high and a B latency of 16 cycles, has packets discarded at the limit after about 2 us (the bench sees host bytes missing), because the drain and the descriptor refills fall behind the link and the backlog reaches the limit. The same case passes at limit 512. The reference model does not predict discards, so no bench case sends it.
     - serious
     - The counted entries of a ring are its claim while they wait for one descriptor, and the next descriptor that fills is given to it a cycle later: if the claim's entries fit, the count drops to zero, and otherwise the buffer's lines leave it. A second frame counted behind the claim gives it up, and the count then stays until the ring's counted entries have left. This takes three flops a ring; the drain tells a counted entry from the count alone, since counted entries are always the newest, and the list entries lose their mark. Before the change (commit 21dec6a) the limit run closed ring 3 at the limit after 17 packets with 69 lines counted beside a cached 64 KB descriptor. The 13-byte frames are not a fault of the count: each takes a descriptor, the drain takes one every 5.5 cycles, two per descriptor round trip, so at limit 128 the ring holds 128 entries with two descriptors known after about 0.45 us. Such a ring holds the link instead of being discarded, and review row R6's guarantee is kept by the wait after which a ring without descriptors is discarded (specification, section Limit hold).
     - limit (ring 3 with its descriptor 12 cycles after its first line under a stall, ring 7 with a frame longer than its two late 64-byte buffers, and every spare ring with a second descriptor after a late first); message model (``GRANT_TO_CLAIM`` false fails its exact-count invariant); backlog_reset_limit (1,500 of the 13-byte frames at the reset limit with the limit hold, every frame written and no discard, failing on the RTL before the hold, then 1,000 more at limit 512 with more than 128 entries held)
   * - T2
     - With ``OPEN_LINES`` at 2, four rings at offset 56 send one-beat continuation packets in turn, each releasing two lines. The queue fills in about four beats and the stall holds beats already past A1, which then reach the open-line store 7 or 8 cycles after the port.
     - medium
     - Nothing past A1 is held. ``tl_ready`` is registered from ``line_room``, which is set while the queue and its output register hold at most 3 lines. Eight operations can still release two lines each after such a cycle, so the queue has 18 entries besides the output register (3 + 16 = 19). A configuration access goes ahead only of a header that has not yet waited. A beat reaches A6 six cycles after the port, or seven behind a configuration access. The reserve falls from 21 to 18.
     - pipeline model (queue bound, seven-cycle limit, forwarding); latency assertion in ``rse_arrival``; the forward run sends this case (four rings, 40 rounds of one-beat and four-beat continuations), which trips the assertion on the stalling design at 1,301 ns, as the earlier forward and review runs also do
   * - T3
     - Three rings without buffers at the reset limit of 128 can hold 3 x (128 + 43) = 513 uncovered lines, above the 430 that leave the reserve free, so the link stalls for every ring.
     - low
     - The interface says that the reset value suits two such rings.
     - none: a rule for software
   * - U1
     - Ring 5 (RING_LIMIT 128) never gets a descriptor and holds 156 counted entries when it is disabled, which queues its status 5 marker behind them. Read as written, the drain scheduler considers only rings with a buffer in use or a cached descriptor, so the ring is never drained, its lines are never freed and RING_STATUS.idle never rises. Three such rings hold 474 lines, above the 430 left by the tails and the reserve, and the link stalls for every ring.
     - critical
     - None in the RTL: the drain's readiness already takes a ring with lines while its disable is under way, drops its lines without a buffer and takes its marker with no descriptor. The specification's scheduler rule and pick stage now name the disable, and the interface says that a ring without buffers gives its lines back.
     - backlog_reset_limit (ring 20 holds 132 entries at the reset limit without a descriptor, its last packet holding the link, and is disabled; idle must rise within 10,000 ns and the free lines return to their value before the enable); passes on the RTL before and after U2
   * - U2
     - ``OPEN_LINES`` 2 and rings r, a and b sending 20-byte packets in turn, so r's lines are evicted while partial and written in about four pieces each. With the drain stopped, r's one buffer arrives when r holds 25 host lines in about 100 entries. The grant took the claim to need a line for each entry, found the buffer too small, took off as many entries as the buffer has lines and left the claim open, so r's later entries were counted and its frame, which the buffer takes whole, was closed at the limit.
     - serious
     - The store keeps each claim's need, the host lines that its entries touch, and a grant fits when the need is at most the buffer's lines. The need costs 10 flops a ring and is selected beside the count, from flops, on the append and the grant paths. An assertion checks that a claim never needs more lines than it has counted entries. ``make synth``: 92,771 cells (28,677 flops) against 90,546 (28,037) before.
     - backlog_reset_limit (rings 21 to 23, ring 21 at limit 32 with one 16-line buffer after 16 of its 48 packets: on the RTL of commit 6051639, BENCH FAIL 16445.000 ns: ring 21 tag 1002: status 3 end 1, expected status 0 end 1, 800 bytes of 960; passes on bf72e17); message model (``NEED_IN_LINES`` false fails its exact-count invariant after 117 states)
   * - U3
     - Events of one ring in one cycle: (a) the drain takes the ring's last counted entry while the list manager writes the next entry, which could be neither counted nor placed; (b) the line count and the counted entries rising on different edges, so the drain decrements for an entry it did not take; (c) a grant in the cycle that the drain takes a counted entry, which could take the count below zero to 1023; (d) two consecutive entries of one ring, the second placed from a lookahead that misses the first.
     - serious
     - None in the RTL. (a) The entry written in that cycle is counted, since the count is still one, and the restart waits for it to leave. (b) Both counts rise on the edge that ends the list write. (c) The grant folds in the take, and a claim that does not fit has a need above the buffer's lines, so the count stays at zero or above. (d) An entry waits a cycle behind a list write of its own ring, so two entries of one ring are at least two cycles apart. The specification now states all four.
     - assertions in ``rse_store``, checked in every bench run: count at most the entries held plus the one leaving, need at most the count, lookahead equal to the state at the list write, no grant meeting an entry of its ring; no directed case, because the bench cannot place two events of one ring in a chosen cycle
   * - U4
     - Ring r's 256-line buffer is in use with 10 lines pushed and unanswered and no other descriptor when a host reset arrives. If the buffer closed at the reset, the placement would still hold 246 of its lines as free, and the frame's next 246 lines would be neither counted nor covered.
     - serious
     - None in the RTL: a host reset does not close the buffer in use. The drain goes on filling it, and it completes with status 4 when it fills or its frame ends, so the placement stays right. The specification and the interface say so.
     - backlog_reset_limit (ring 29, limit 8, one 128-line buffer, the drain stopped, a host reset after 32 lines and 96 more lines held after it; no discard); resets
   * - U5
     - A claim of 3 entries whose frame has ended is given a 64-line buffer. Read literally, the placement continues in that buffer, so the next frame's first 61 lines are placed in a buffer that the drain closed at the frame end and are neither counted nor covered.
     - medium
     - None in the RTL: a grant to a claim whose frame has ended leaves the ring without a buffer. The specification and the interface now say so.
     - backlog_reset_limit (ring 24, limit 16: a 3-line frame, then a 64-line buffer, then a 40-line frame with no descriptor, which is closed at the limit once the limit wait has run out)
   * - U6
     - With 100-line buffers, limit 128 and the drain stopped, a 100-line frame and the first line of the next arrive before any descriptor, so the claim is given up with 101 entries counted. Two descriptors then arrive, and the second frame is closed at the limit near its line 28 although the second buffer takes it. The interface's definition of uncovered lines said that such entries stop counting.
     - medium
     - None in the RTL: giving descriptors to the oldest counted frame would need a claim for each frame of a ring. The count errs towards discarding, which keeps the other rings running. The interface's definition of uncovered lines now says that a descriptor arriving for a ring without a claim takes no counted entry.
     - backlog_reset_limit (ring 27, limit 24, 8-line buffers: an 8-line frame and the first line of the next before any descriptor, then two descriptors; the second frame holds the link after 16 more lines, as the reference model gives, with both descriptors cached behind the stopped drain, and its next packet waits at the port until descriptors follow the drain's release)
   * - U7
     - The specification named the list manager's line counts as the input of the line limit, which compares the uncovered count. One cached 256-line buffer, a 200-line frame, limit 128 and the fabric stalled: with the line count the frame is cut at line 128.
     - medium
     - None in the RTL, which compares ``ring_uncovered``. The specification now says so.
     - limit (ring 3 holds more than 64 lines at limit 64 in two large buffers while the host stalls, with no discard)
   * - U8
     - The Frames section put a line at the frame's line index modulo the buffer size, which fails for buffers of different sizes: with buffers of 3 and 5 lines, line 3 of an 8-line frame would go to place 3 of the second buffer.
     - medium
     - None in the RTL, whose drain places each line at the next line of the buffer in use. The sentence is replaced.
     - backlog_reset_limit (ring 28, frames across buffers of 3 and 5 lines and of 5 and 3 lines, host addresses checked)
   * - U9
     - A descriptor over the credit, which is written nowhere, could still be given to an open claim if the grant followed the fill handshake, so a claim would be covered by a buffer that does not exist.
     - low
     - None in the RTL: the grant follows the cache write (``fill_accept``). The specification and the interface say that only a descriptor written into the cache is given to a claim.
     - backlog_reset_limit (ring 25, both cached descriptors claimed and a claim open: a descriptor over the credit is discarded and the ring holds the link at its limit of 8 as counted without it, its next packet waiting at the port until descriptors follow the drain's release)
   * - U10
     - Two fills of one ring in consecutive cycles: if the second grant read the count and flags from before the first, a claim of 100 entries and two 64-line buffers could end at 36, or below zero.
     - medium
     - None in the RTL: each grant is registered a cycle after its fill, so the second reads the state that the first leaves. The specification states it.
     - backlog_reset_limit (ring 26, limit 40: a 28-line claim, two 16-line buffers sent back to back, then 48 more lines; the link is held exactly where the model puts the limit, and one more packet waits at the port)
   * - L1
     - Ring 9 at limit 128 gets back-to-back one-beat whole frames, and its ring manager sends a one-line descriptor only every 5,000 cycles. If each descriptor cleared the starved flag, the ring's next header at the limit would raise a hold and four more beats would be accepted behind it, so the ring would gain about four entries per descriptor and reach the reserve after about 68 descriptors.
     - high
     - A starved flag clears only when a header of the ring is accepted below its limit (or at enable, disable and core reset), so a ring raises a hold again only from below its limit and the bound of L + 43 holds.
     - limit (ring 16: no descriptors, the hold runs out, one descriptor leaves the ring starved, a packet accepted below the limit clears the flag and the next packet at the limit holds the link again); message model
   * - L2
     - RING_LIMIT 0 is legal. A header at limit 0 raises a hold whose fall (a count below 0) never comes, and with two cached descriptors the wait never runs, so the link would stay held until a core reset.
     - high
     - The hold also falls when the held ring has no uncovered entries.
     - credits (ring 19 at limit 0, each descriptor 300 cycles after its credit: every packet is accepted, the link waits for each descriptor and nothing is discarded)
   * - L3
     - Ring 9 at limit 128 sends one 13-byte whole frame after each 256-byte packet of ring 2, and its ring manager answers each credit 3,500 cycles later. Every hold ends within the wait, so ring 9 is never starved, and ring 2's packets pass at ring 9's descriptor rate.
     - medium
     - None in the RTL: the engine may hold the link while a ring's frames outpace its writes. The interface states that a ring at its limit whose manager answers slows every ring on the link to its descriptor rate.
     - credits (ring 12: descriptors 3,000 cycles after each credit, no discard, port waits of at least 2,500 cycles)
   * - L4
     - Ring 6 at its limit gets 256-byte packets, and its ring manager sends its last descriptor and disables the ring. The hold keeps the link inside a packet, and ring register accesses pass A1 only between packets, so the disable waits for the whole wait, 8.2 us in Gen3. A RING_LIMIT write of the held ring does not end the hold either.
     - medium
     - None in the RTL: the wait bounds the delay. The interface states that ring register accesses wait for the hold and that a RING_LIMIT write of the held ring applies at its next hold.
     - none: a rule stated for software
   * - L5
     - Ring q answers and raises holds at its limit, and ring r, whose descriptors have stopped, sends one-beat headers that always come right behind q's. Each is accepted under q's hold, so r is never held itself, never starved, and grows without bound.
     - medium
     - A ring accepted at its limit under another ring's hold is queued and held next, before the link takes another beat. Only the four beats behind the header that raised a hold can bring such rings, so the queue has four entries, and assertions check that it never overflows.
     - limit (rings 17 and 18 at limit 1, ring 18's header taken right behind ring 17's: with no descriptors ring 18 is held when ring 17's wait runs out, the port waits 8,194 cycles and both rings' next packets are discarded; with ring 18's descriptors sent after ring 17's wait, ring 18 is held until they come and its frames are written); assertions in ``rse_limit_hold``; message model (a stopped ring cannot keep the link or the frame buffer from the other ring)
   * - L6
     - The held ring's wait reaches its end in the cycle in which its descriptor is written. If the end won, the ring would be starved while holding a fresh descriptor.
     - low
     - The descriptor wins: the wait restarts and the ring is not starved.
     - none in the bench yet
