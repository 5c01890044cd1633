Murrelet-RSE interface
======================

Murrelet-RSE (top module ``murrelet_rse``) receives transport-layer packets from the router's host adapter, reassembles the frames of 64 receive rings into 64-byte lines, and writes them into host buffers over AXI4. This document gives what is seen at the ports and registers, fully enough to build a testbench from. Where two requests can meet on one address or resource, the outcome is stated in the section on ordering.

Ports
-----

Every output of the link and AXI interfaces is driven by a flop. Valid/ready handshakes follow the usual rule: a transfer happens on a rising clock edge with valid and ready both high, and a source never withdraws valid or changes its data before the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``tl_valid``, ``tl_ready``
     - in, out
     - 1
     - clk_core
     - transport beat handshake
   * - ``tl_data``
     - in
     - 128
     - clk_core
     - transport beat, byte k on bits [8k+7:8k]
   * - ``tl_last``
     - in
     - 1
     - clk_core
     - last beat of a packet
   * - ``dl_valid``, ``dl_ready``
     - in, out
     - 1
     - clk_core
     - descriptor fill handshake
   * - ``dl_data``
     - in
     - 128
     - clk_core
     - descriptor
   * - ``cl_valid``, ``cl_ready``
     - out, in
     - 1
     - clk_core
     - completion link handshake
   * - ``cl_data``
     - out
     - 64
     - clk_core
     - completion or credit message
   * - ``rate_sel``
     - in
     - 1
     - async
     - link rate request, 0 for Gen4 (clk_g4), 1 for Gen3 (clk_g3)
   * - ``rate_ack``
     - out
     - 1
     - clk_core
     - rate now in force, same coding
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - 
     - clk_host
     - AXI4 write channels (below)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB response
   * - ``clk_g4``, ``clk_g3``
     - in
     - 1
     - 
     - 1.0 GHz and 500 MHz sources of clk_core
   * - ``clk_host``, ``pclk``, ``scan_clk``
     - in
     - 1
     - 
     - 800 MHz, 100 MHz, 100 MHz
   * - ``clk_rst_n``
     - in
     - 1
     - async
     - reset of the clock mux and the core domain
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the core domain
   * - ``host_rst_n``
     - in
     - 1
     - async
     - reset of the host domain
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the APB bridge
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, scan_clk
     - scan clocking and shift enable, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan_clk
     - scan chains

The AXI4 write ports are ``axi_awid[3:0]``, ``axi_awaddr[63:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awcache[3:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid`` and ``axi_bready``. clk_core is clk_g4 in Gen4 and clk_g3 in Gen3, selected inside the block.

Packets
-------

A packet is one to 17 beats. The first beat carries the header in ``tl_data[31:0]`` and payload bytes 0 to 11 in ``tl_data[127:32]`` (payload byte i on bits [8i+39:8i+32]). Each later beat carries 16 payload bytes, payload byte 12+16(k-1)+i of beat k on bits [8i+7:8i]. Bytes past the packet's length in its last beat are ignored. ``tl_last`` is high on the last beat.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - PDF, the protocol-defined field
   * - [27]
     - reserved, ignored except by the HEC
   * - [26:16]
     - HopID
   * - [15:8]
     - Length in payload bytes, 0 standing for 256
   * - [7:0]
     - HEC

The HEC is a CRC-8 with the polynomial x^8 + x^2 + x + 1, an initial value of zero, no reflection and no final inversion, computed over bits [31:8] with bit 31 first. A packet of length L has N(L) beats: one for L up to 12, otherwise 1 + ceil((L - 12) / 16). A 256-byte packet has 17 beats.

The ring of a packet is HopID[5:0]. A packet is discarded, with all its beats consumed up to ``tl_last`` and one count in its counter, when, checked in this order:

1. its HEC is wrong (DISCARD_HEC),
2. its HopID is 64 or above (DISCARD_HOPID),
3. its ring is disabled (DISCARD_DISABLED),
4. its PDF is not in the ring's SOF mask and the ring is outside a frame (DISCARD_OUTSIDE),
5. its ring's uncovered lines reach its line limit and the ring is starved, as below (DISCARD_LIMIT). The ring's open frame, if any, is then closed with status 3.

The uncovered lines of a ring are the entries it holds in the frame buffer (line pieces and zero-byte end markers, without its empty tail line) for which no buffer is yet known. Each entry is placed, when it is stored, as the drain will later place it: into the ring's buffer in use while that buffer has room and its frame goes on, and otherwise into the next cached descriptor that no earlier entry has taken. A frame's first entry always takes a fresh descriptor, and a frame end gives up the rest of its buffer. An entry that finds no such descriptor is uncovered, and so is every later entry of the ring while the ring holds an uncovered entry. An uncovered entry counts until a descriptor given to its claim takes it, as below, or the drain takes it from the frame buffer. A descriptor that arrives for a ring without a claim takes no counted entry, even one that it will hold.

The uncovered entries of a ring form its claim while they wait for one descriptor: from the first uncovered entry up to the entry that ends its frame. The next descriptor that the ring accepts into its cache is given to the claim, and a descriptor discarded as over the credit is given to none. The need of a claim is the number of host lines that its entries touch, so a line written in two or more pieces (a line that the open-line store evicted while partial) is one line of the need. A claim fits a buffer of S lines when its need is at most S. If it fits, none of the ring's entries is uncovered any more. While the claim's frame goes on, later entries are placed after the claim as the drain will place them, in that buffer while it has room. A claim whose frame has ended gives up the rest of the buffer, so the ring's next frame needs another descriptor. If the claim does not fit, the buffer takes the claim's first S lines, S entries stop counting, and the rest of the claim waits for the next descriptor. Two descriptors accepted for a ring one after the other are given in that order, the second to what the first leaves of the claim. An entry that becomes uncovered behind a claim whose frame has ended gives the claim up: the ring's uncovered entries then count until the drain has taken them all, and descriptors that arrive meanwhile are given to none of them. A ring whose entries all have buffers that the engine knows of therefore does not reach its limit, however slowly the host accepts writes, as long as at most one of its frames waits for a descriptor, and the free-line reserve stalls the link instead.

A packet whose ring has reached its limit and is not starved is accepted as any other, and the engine holds the link for that ring: ``tl_ready`` falls, and at most four more beats are taken behind the packet's header. The hold ends when the ring's uncovered lines are below its limit or none, a few cycles after the fact, when the ring is enabled or disabled, or when the ring's wait runs out. The wait counts the clk_core cycles in which the ring has fewer than two cached descriptors. It starts at zero when the hold begins, restarts at zero whenever a descriptor is accepted into the ring's cache, and runs out when it reaches LIMIT_WAIT = 4,096. A hold without descriptors therefore lasts 4,097 cycles. The ring is then starved, and its packets at the limit are discarded until one of its packets is accepted below the limit, after its descriptors have brought its uncovered lines down, or the ring is enabled or disabled. A core reset ends the hold and clears every ring's starved state. While the hold lasts, a packet of another ring at its limit, taken before ``tl_ready`` fell, is accepted unless that ring is starved, and that ring is held next, before the link takes another beat. A ring is held in turn, in the order in which its headers arrived, each with its own wait.

A ring at its limit can therefore pass it by the packets already past the check, by the packet then arriving, and by the packets whose headers are among the four beats behind the one that started its hold. Together these are at most 43 entries (specification, section Limit hold). A ring whose descriptors stop holds the link for at most LIMIT_WAIT + 1 cycles after its hold begins or its last descriptor is accepted, and it then holds at most its limit plus 43 entries, so it cannot fill the frame buffer and stall the other rings.

Note that the limit counts entries, not frames or bytes. A ring whose frames are each shorter than a line takes a descriptor for every frame, and the engine returns a credit for each only as it starts the buffer, so with back-to-back frames such a ring can hold its limit of uncovered entries while descriptors keep arriving. The link is then held for it, and its frames are all written, at the rate of its descriptors. Two frames of a ring that wait for descriptors at the same time, as after a second SOF whose descriptor is also late, count until the ring's uncovered entries have left, even where descriptors have arrived for them. When a claim that does not fit has lines written in pieces, its first S lines hold more than S entries, and the entries beyond S count until the drain takes them. The count can therefore be higher than the uncovered entries, but never lower.

Frames
------

Each ring has an SOF mask and an EOF mask, one bit for each PDF value. A packet whose PDF is in the SOF mask starts a frame at byte offset 0. One whose PDF is in the EOF mask ends the frame after its payload. One in both is a whole frame. A packet in neither continues the open frame. If an SOF packet arrives while its ring is inside a frame, the open frame is first closed with status 1 (truncated) and counted in TRUNCATED, then the new frame starts.

A packet whose beat count differs from N(L) is accepted, because its first beats are stored before ``tl_last`` is seen. Beats past N(L) are dropped. The frame is closed with status 2 at the packet's last beat, whatever its PDF, and counted in LENGTH_ERRORS. The frame then holds only the bytes actually received, which are min(L, 12 + 16 (B - 1)) bytes of a packet of B beats. The ring is then outside a frame and waits for the next SOF.

Payload bytes are placed at consecutive frame byte offsets. Byte offset f goes to byte f mod (64 S) of the frame's buffer number floor(f / (64 S)), where S is the buffer size in 64-byte lines. A frame therefore starts at offset 0 of a fresh buffer, and continues into the ring's next buffer when one fills.

Descriptors and credits
-----------------------

A descriptor names one host buffer. It arrives on the descriptor link.

.. list-table:: Descriptor, ``dl_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - buffer address, 64-byte aligned; bits [5:0] are ignored and taken as 0
   * - [73:64]
     - buffer size in 64-byte lines, minus 1 (0 for 64 B, 1023 for 64 KB)
   * - [79:74]
     - reserved
   * - [95:80]
     - tag, returned in the buffer's completion
   * - [101:96]
     - ring
   * - [127:102]
     - reserved

Each ring caches at most two descriptors. The ring manager holds credits: two for each ring when it is enabled, one spent on each descriptor sent. The engine returns a credit message as soon as the drain takes a cached descriptor into use, at the start of its buffer, not when the buffer completes. A descriptor that arrives for a ring with two cached descriptors, or for a disabled ring, is accepted, discarded and counted in DESCRIPTOR_DISCARDS, so ``dl_ready`` never waits on one ring's state. ``dl_ready`` can be low for a cycle or two when the drain reads the descriptor cache after a fill. Descriptors of one ring are used in arrival order.

While the link is held for a ring (section Packets), the ring manager must send the ring its next descriptor within LIMIT_WAIT cycles of the hold's start or of the ring's previous descriptor, counting only the cycles in which the ring has fewer than two cached descriptors. A ring manager that answers each credit message of the ring within LIMIT_WAIT cycles, less the time that the message spent on the completion link, meets this and loses no frame to the line limit. One that misses it has the ring's packets at its limit discarded until the ring is below its limit again. A ring at its limit whose ring manager answers holds the link at the rate at which its descriptors arrive, so every ring on the link slows to that rate.

Completions
-----------

The completion link carries two kinds of message.

.. list-table:: Completion link, ``cl_data``
   :header-rows: 1

   * - Bits
     - Buffer completion
     - Credit
   * - [63:62]
     - 2'b01
     - 2'b10
   * - [61:56]
     - ring
     - ring
   * - [55:40]
     - tag of the descriptor
     - 0
   * - [39:36]
     - status
     - 0
   * - [35]
     - frame end: the frame ends in this buffer
     - 0
   * - [34:17]
     - 0
     - 0
   * - [16:0]
     - bytes placed into the buffer, 0 to 65,536, those of writes lost to a host reset included
     - 0

.. list-table:: Completion status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - good
   * - 1
     - frame truncated by an SOF inside it
   * - 2
     - packet length disagreed with its beat count
   * - 3
     - frame closed at the ring's line limit
   * - 4
     - host write error: a B response other than OKAY, or a write lost to a host reset
   * - 5
     - ring disabled while the buffer was in use or cached

A buffer is completed when its last line is written or its frame ends, and only after every AXI write to it has its B response. Completions of one ring come in the order of its descriptors. Completions of different rings come in the order in which their last B responses return. A status of 4 can combine with a frame that is still open: the frame then continues in the next buffer. For the other codes, the frame end bit is 1.

A frame closed with an error when its last byte has already gone into a buffer that then filled and completed has no buffer in use. The engine then takes the ring's next descriptor into use, which returns its credit, and completes it with zero bytes, the error status and the frame end bit, without writing to it. The credit message goes out before that completion. A ring without a cached descriptor holds this completion until one arrives.

Host writes
-----------

Each write is one piece of a 64-byte host line, a run of consecutive bytes within the line. Pieces of one line come from one frame and never overlap. A line is normally written as one piece, and as two or more when the open-line store evicted it while still partial.

.. list-table:: AXI write fields
   :header-rows: 1

   * - Field
     - Value
   * - ``axi_awid``
     - 0, so B responses return in order
   * - ``axi_awsize``
     - 5 (32-byte beats)
   * - ``axi_awburst``
     - 1 (INCR)
   * - ``axi_awlen``
     - 1 if the piece has bytes in both 32-byte halves of its line, else 0
   * - ``axi_awaddr``
     - the line's host address, plus 32 if the piece lies in the upper half alone
   * - ``axi_awcache``
     - 4'b0011
   * - ``axi_awprot``
     - 3'b000
   * - ``axi_wstrb``
     - one bit for each byte of the piece in that beat
   * - ``axi_wdata``
     - each byte on the lane of its address modulo 32; lanes without a strobe are undefined

A write's W beats may be presented before, with or after its AW. W beats follow the order of the AW addresses. ``axi_bready`` may be held low when the core domain cannot take responses. A response other than OKAY gives the buffer status 4.

Registers
---------

Registers are 32 bits at word addresses. Ring configuration is held in the core domain, so an access waits, with ``apb_pready`` low, until the core domain answers. Global registers and counters answer without further wait. Accesses to the ring registers pass the arrival pipeline between two packets, so while the transport link is held inside a packet at the free-line reserve they wait until the host has accepted enough writes for that packet to end, and while it is held by the limit hold they wait until the hold ends (section Packets).

An access while the core domain is in reset, or until its tables are initialized after reset, ends with ``apb_pslverr`` high and read data 0. Initialization ends two clk_core cycles before ``tl_ready`` first rises after reset, and the refusal is decided when the request reaches the core domain, so an access whose setup phase begins after ``tl_ready`` has risen is never refused for initialization. An access in flight when the core domain's reset asserts ends with the core domain's answer if the bridge has already seen that answer, and otherwise with ``apb_pslverr`` high and read data 0. An access to an unmapped address reads 0 and ends with ``apb_pslverr`` high. Writes to read-only registers are ignored and end without ``apb_pslverr``.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D525345
     - 
   * - 0x004
     - STATUS
     - RO
     - 
     - [0] rate_ack, [25:16] free lines: 512 less the entries held and one tail line for each ring that is enabled or not yet idle
   * - 0x040 to 0x06C
     - counters
     - RO, write clears
     - 0
     - 32-bit event counts, wrapping

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x040
     - PACKETS
     - packets accepted into a frame
   * - 0x044
     - DISCARD_HEC
     - packets with a wrong HEC
   * - 0x048
     - DISCARD_HOPID
     - packets with HopID 64 or above
   * - 0x04C
     - DISCARD_DISABLED
     - packets of a disabled ring
   * - 0x050
     - DISCARD_OUTSIDE
     - packets of a ring outside a frame without SOF
   * - 0x054
     - DISCARD_LIMIT
     - packets of a starved ring discarded at the line limit
   * - 0x058
     - LENGTH_ERRORS
     - packets whose beat count disagreed with their length
   * - 0x05C
     - TRUNCATED
     - frames closed by an SOF inside them
   * - 0x060
     - DESCRIPTOR_DISCARDS
     - descriptors without a credit, or for a disabled ring
   * - 0x064
     - HOST_ERRORS
     - B responses other than OKAY, and writes lost to a host reset
   * - 0x068
     - BUFFERS
     - buffer completions sent
   * - 0x06C
     - FRAMES
     - buffer completions with status 0 and the frame end bit, counted as they are transferred (a frame whose last buffer completes with status 4 is not counted)

.. list-table:: Ring registers, ring r at 0x400 + 16 r
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - RING_CONTROL
     - RW
     - 0
     - [0] enable
   * - 0x4
     - RING_MASKS
     - RW
     - 0
     - [15:0] SOF mask, [31:16] EOF mask, bit p for PDF p
   * - 0x8
     - RING_LIMIT
     - RW
     - 128
     - [9:0] line limit, 0 to 512
   * - 0xC
     - RING_STATUS
     - RO
     - 0x1
     - [0] idle, [1] inside a frame, [3:2] cached descriptors, [4] buffer in use, [25:16] entries held in the frame buffer, zero-byte end markers included

The line limit protects other rings only while the uncovered lines that all rings without descriptors can hold add up to less than 430 (512 less 64 tails and a reserve of 18). A ring can pass its limit by up to 43 entries (section Packets), so software sets each limit at least 44 below its share. The reset value of 128 suits up to two rings that may run out of buffers at once. With a limit of 0 every packet of the ring is at its limit, and the link is held at each one until the ring has no uncovered entry or its wait runs out. A write to RING_LIMIT does not change the limit of a hold already under way.

Enabling and disabling a ring
-----------------------------

A ring is enabled by writing 1 to RING_CONTROL.enable while RING_STATUS.idle is 1. The ring then starts outside a frame with two free descriptor slots, and idle falls. It accepts every descriptor and packet that arrives after the APB write has ended. A write of 1 while idle is 0 is ignored and ends with ``apb_pslverr``. The masks and line limit may be written at any time.

Writing 0 to RING_CONTROL.enable disables the ring. Its packets are discarded from the next header on. An open frame is closed with status 5. The ring's lines still in the frame buffer are dropped without being written, also when the ring has no buffer in use and no cached descriptor. The buffer in use, if any, completes with status 5 and the bytes written so far. Each cached descriptor is then returned in a completion with zero bytes and status 5, without a credit message. A zero-byte completion that was waiting for a descriptor is dropped, and the status 5 completions take its place. RING_STATUS.idle rises once the ring's entries have left the frame buffer, every write to the ring has its B response and its last completion has been transferred on the completion link. From then on no write to the ring's buffers is issued. A write of 0 to a ring that is already disabled has no effect.

The ring manager writes the disable only after its last descriptor for the ring has been transferred, and sends the ring no descriptor until it enables it again, because a descriptor for a disabled ring is discarded without a completion. A frame whose last buffer completed before the disable gets no further completion, so the ring manager takes a disable as the end of every open frame of the ring.

Clocks, rate and modes
----------------------

clk_core is built inside the block by a glitch-free mux. ``rate_sel`` is synchronized into each source clock. The old source is gated off on its low phase before the new one is gated on, so clk_core has no pulse, high or low, shorter than 0.5 ns. ``rate_ack`` gives the selected rate in the clk_core domain. The router changes ``rate_sel`` only with the transport link idle, and its partners keep ``tl_valid``, ``dl_valid`` and ``cl_ready`` low while ``rate_sel`` and ``rate_ack`` differ. Host writes keep draining through a switch, and no beat is lost or duplicated.

With ``test_mode`` at 1, scan_clk clocks every domain. With ``scan_en`` also at 1, the flops shift from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 are in the clk_core domain, chain 6 in clk_host and chain 7 in pclk. Both inputs are 0 in functional operation.

Resets
------

Each reset input asserts asynchronously, is active low and is released synchronously inside the block. Outputs of a domain (``*_valid``, ``*_ready``, ``apb_pready``) are low from the moment its reset asserts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``clk_rst_n``
     - 20 ns
     - stops clk_core and resets the mux and the core domain, as ``core_rst_n`` does
   * - ``core_rst_n``
     - 20 ns
     - resets the core domain: every ring disabled and idle, frames, lines, descriptors and pending completions dropped, counters cleared, the link hold ended and no ring starved
   * - ``host_rst_n``
     - 20 ns
     - resets the host domain: AXI writes in flight are abandoned and their buffers complete with status 4; the buffer in use stays in use and completes, with status 4, when it fills or its frame ends
   * - ``presetn``
     - 40 ns
     - resets the APB bridge alone; an access in flight is dropped, and registers keep their values

A core reset also flushes the host side of the write crossing. The AXI writer finishes every write whose address it has issued, sending zero strobes for beats it no longer holds, issues no new address, and takes the B responses still owed without passing them on. The core domain leaves reset only after that flush, so the internal reset can last longer than the input. A host reset flushes the core side of the crossing in the same way. After ``core_rst_n`` rises, the core domain leaves reset at most one clk_host cycle and seven clk_core cycles after the later of that rise and the last B handshake (``axi_bvalid`` and ``axi_bready`` high) that the flush waits for, and within three clk_core cycles of the rise if the flush has already finished. After ``clk_rst_n`` rises, the first clk_core edge comes at most five clk_g4 cycles later in Gen4, or four clk_g4 and four clk_g3 cycles later in Gen3. The core domain then leaves reset at the later of six clk_core cycles after that edge and one clk_host cycle and seven clk_core cycles after the last B handshake. These bounds are for the RTL without delays, and each synchronizer can resolve a cycle later in silicon. After leaving reset the core domain initializes its ring tables and free lists, and ``tl_ready`` and ``dl_ready`` rise at most 300 clk_core cycles later. Frames already completed are not affected by any reset.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a descriptor fill and a drain read of the descriptor cache in one cycle
     - the fill is written first and the read follows a cycle later; a slot is never filled and read in one cycle, since a fill takes only an empty slot and a read only a full one
   * - an APB write to a ring's configuration while packets of that ring pass
     - the write takes effect between two packets: packets whose header arrived before it use the old value and later ones the new value
   * - two line writes to one frame-buffer bank in one cycle
     - cannot occur: one line is written per cycle
   * - a line write and a drain read of one bank in one cycle
     - the write goes first and the read waits a cycle
   * - the arrival and drain sides on one ring's list
     - the arrival side writes only the tail and the drain side reads only the head; a line becomes visible to the drain only after its list entry is written
   * - a descriptor accepted for a ring while an entry of that ring is stored
     - the entry is covered if the descriptor's buffer takes it, whichever comes first
   * - a credit and a completion ready in one cycle
     - the completion is sent first, then the credit, except that a zero-byte completion follows the credit of the descriptor that it takes
   * - packets of several rings at their limits while the link is held
     - each packet is accepted unless its ring is starved, and each ring is held in turn, in the order of its headers, before the link takes another beat
   * - a descriptor for the held ring as its wait runs out
     - a descriptor restarts the wait if it reaches the wait, two cycles after its transfer on the link, before the wait runs out; a later one finds the ring starved
   * - a packet of a starved ring accepted below its limit and the ring's next packet at the limit
     - the ring is no longer starved for the next packet, which is accepted and holds the link
   * - an APB access to a ring register while the link is held inside a packet
     - the access waits, with ``apb_pready`` low, until the hold ends and the packet's last beat has been taken; a RING_LIMIT write for the held ring applies to its next hold
   * - an APB counter clear and a counted event in one cycle
     - the counter reads 1 afterwards
   * - an APB read of a counter while it counts
     - returns the value before or after that cycle's event; no event is lost
   * - ``rate_sel`` changing while a transfer is in flight
     - not allowed; the partners hold their links idle
