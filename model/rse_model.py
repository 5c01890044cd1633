"""Timing-free reference model of the Murrelet-RSE receive engine.

Configuration, packets and descriptors are applied in the order the engine sees
them. The model gives the expected host bytes, each ring's completions in order
and the counters.

The wait of the limit hold is the one step that depends on time. A case marks the
point after which the held ring's wait has run out (wait_out_hold), and a packet
whose outcome depends on whether it has is refused as Ambiguous.
"""

from collections import deque

MASK32 = 0xFFFFFFFF

COUNTERS = [
    ("PACKETS", 0x040),
    ("DISCARD_HEC", 0x044),
    ("DISCARD_HOPID", 0x048),
    ("DISCARD_DISABLED", 0x04C),
    ("DISCARD_OUTSIDE", 0x050),
    ("DISCARD_LIMIT", 0x054),
    ("LENGTH_ERRORS", 0x058),
    ("TRUNCATED", 0x05C),
    ("DESCRIPTOR_DISCARDS", 0x060),
    ("HOST_ERRORS", 0x064),
    ("BUFFERS", 0x068),
    ("FRAMES", 0x06C),
]
COUNTER_ADDRESS = dict(COUNTERS)

REG_ID = 0x000
REG_STATUS = 0x004
ID_VALUE = 0x4D525345
RING_BASE = 0x400
RING_CONTROL = 0x0
RING_MASKS = 0x4
RING_LIMIT = 0x8
RING_STATUS = 0xC
DEFAULT_LIMIT = 128

# clk_core cycles that a limit hold waits for a descriptor before its ring is starved
LIMIT_WAIT = 4096

STATUS_GOOD = 0
STATUS_TRUNCATED = 1
STATUS_LENGTH = 2
STATUS_LIMIT = 3
STATUS_HOST = 4
STATUS_DISABLED = 5

# completion flags understood by the testbench
FLAG_BYTES_AT_MOST = 1
FLAG_HOST_ERROR_ALLOWED = 2


def ring_register(ring, offset):
    return RING_BASE + 16 * ring + offset


def hec(header):
    """CRC-8, x^8 + x^2 + x + 1, over header bits [31:8], bit 31 first."""
    crc = 0
    for bit in range(31, 7, -1):
        feedback = ((header >> bit) & 1) ^ ((crc >> 7) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def make_header(pdf, hop, length, reserved=0, bad_hec=False):
    word = ((pdf & 0xF) << 28) | ((reserved & 1) << 27) | ((hop & 0x7FF) << 16) | ((length & 0xFF) << 8)
    check = hec(word)
    if bad_hec:
        check ^= 0x5A
    return word | check


def payload_length(header):
    length = (header >> 8) & 0xFF
    return 256 if length == 0 else length


def beat_count(length):
    if length <= 12:
        return 1
    return 1 + (length - 12 + 15) // 16


def received_bytes(length, beats):
    return min(length, 12 + 16 * (beats - 1))


def payload_byte(seq, index):
    """Payload byte of packet number seq; the testbench computes the same."""
    x = ((seq * 0x9E3779B1) ^ ((index + 1) * 0x85EBCA77)) & MASK32
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & MASK32
    x ^= x >> 16
    return x & 0xFF


class Descriptor:
    def __init__(self, ring, address, size_lines, tag, junk=0):
        self.ring = ring
        self.address = address & ~0x3F & ((1 << 64) - 1)
        self.size_lines = size_lines
        self.tag = tag
        self.junk = junk
        self.host_error = False

    @property
    def capacity(self):
        return 64 * self.size_lines

    def word(self):
        """128-bit descriptor with the ignored and reserved bits filled from junk."""
        junk = self.junk
        value = self.address | (junk & 0x3F)
        value |= (self.size_lines - 1) << 64
        value |= ((junk >> 6) & 0x3F) << 74
        value |= self.tag << 80
        value |= self.ring << 96
        value |= ((junk >> 12) & 0x3FFFFFF) << 102
        return value


class Completion:
    def __init__(self, descriptor, status, frame_end, byte_count, flags=0):
        self.ring = descriptor.ring
        self.tag = descriptor.tag
        self.descriptor = descriptor
        self.status = status
        self.frame_end = frame_end
        self.byte_count = byte_count
        self.flags = flags


class Segment:
    """length bytes of packet seq from payload index start, at address."""

    def __init__(self, address, seq, start, length):
        self.address = address
        self.seq = seq
        self.start = start
        self.length = length


class Ambiguous(Exception):
    """The specification does not fix the outcome of this sequence."""


class _Data:
    def __init__(self, seq, start, length):
        self.seq = seq
        self.start = start
        self.length = length


class _End:
    def __init__(self, status, attached, extra_beats=False, eof=False):
        self.status = status
        self.attached = attached
        self.extra_beats = extra_beats
        self.eof = eof


# whether the engine holds the head of a ring's stream as its claim, which the next descriptor takes
CLAIM_NONE = 0
CLAIM_CERTAIN = 1
CLAIM_POSSIBLE = 2


class Ring:
    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.enabled = False
        self.sof_mask = 0
        self.eof_mask = 0
        self.limit = DEFAULT_LIMIT
        self.clear_state()

    def clear_state(self):
        self.starved = False
        self.taken_while_held = 0
        self.in_frame = False
        self.taken = 0
        self.cached = deque()
        self.current = None
        self.current_bytes = 0
        self.stream = deque()
        self.frame_fill = 0
        self.placed_low = 0
        self.placed_high = 0
        self.claim = CLAIM_NONE
        self.closed_frame = False

    def uncovered_lines(self):
        """Uncovered entries of the ring, as (low, high).

        Entries still in the stream found no buffer when they were stored. Entries that the model
        has placed from a backlog that the engine counts until it has sent them count as long as the
        engine may still hold them, which is certain only while the drain is held.
        """
        low, high = entries(self.stream)
        return low + self.placed_low, high + self.placed_high


def behind_frame_end(items):
    """True when an item follows the first frame end of a run of stream items."""
    ended = False
    for item in items:
        if ended:
            return True
        ended = isinstance(item, _End)
    return False


def entries(items):
    """Frame-buffer entries of a run of stream items, as (low, high).

    Every full line is one entry, and a close adds one more: the partial line that it flushes,
    or a zero-byte marker. The partial line of an open frame may still be in the open-line store.
    A packet with too many beats is closed at its last beat, after its data has been placed as for
    a normal packet, so its close may take a marker besides the flushed line. Those entries count
    in high alone.
    """
    low = 0
    high = 0
    frame_bytes = 0
    for item in items:
        if isinstance(item, _Data):
            frame_bytes += item.length
            continue
        full = frame_bytes // 64
        partial = frame_bytes % 64 != 0
        low += full
        high += full
        if item.attached and item.status == STATUS_GOOD:
            low += int(partial)
            high += int(partial)
        elif item.extra_beats and (partial or item.eof):
            low += int(partial)
            high += int(partial) + 1
        else:
            low += 1
            high += 1
        frame_bytes = 0
    low += frame_bytes // 64
    high += (frame_bytes + 63) // 64
    return low, high


class Engine:
    def __init__(self):
        self.rings = [Ring(r) for r in range(64)]
        self.counters = {name: 0 for name, _ in COUNTERS}
        self.completions = []
        self.segments = []
        self.drain_held = False
        self.hold = None
        self.hold_limit = 0
        self.queue = deque()

    # results since the last call
    def take_results(self):
        completions, segments = self.completions, self.segments
        self.completions, self.segments = [], []
        return completions, segments

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    def clear_counter(self, name):
        self.counters[name] = 0

    # host write side
    def hold_drain(self):
        """The drain is stopped behind a full write FIFO, so the engine keeps every entry placed from now on."""
        self.drain_held = True

    def release_drain(self):
        self.drain_held = False
        for ring in self.rings:
            ring.placed_low = 0
            ring.taken_while_held = 0

    def settle(self):
        """Every placed entry has been written, as after a quiet period with the host accepting writes."""
        for ring in self.rings:
            ring.placed_low = 0
            ring.placed_high = 0
        self._release_hold()

    # limit hold
    def _release_hold(self):
        """The hold falls once its ring is certainly below the limit that raised it, or holds nothing
        uncovered, and the oldest queued ring is then held in its place."""
        while self.hold is not None:
            low, high = self.rings[self.hold].uncovered_lines()
            if high >= self.hold_limit and high > 0:
                return
            self._next_hold()

    def _next_hold(self):
        self.hold = None
        if self.queue:
            self.hold, self.hold_limit = self.queue.popleft()

    def hold_wait_runs(self):
        """The wait runs only while the held ring has fewer than two cached descriptors."""
        if self.hold is None:
            return False
        ring = self.rings[self.hold]
        # a drain held behind the write FIFO takes no descriptor out of the cache
        return len(ring.cached) + ring.taken_while_held < 2

    def wait_out_hold(self):
        """LIMIT_WAIT cycles have passed with the link otherwise idle and no descriptor for the held ring."""
        self._release_hold()
        if not self.hold_wait_runs():
            return
        ring = self.rings[self.hold]
        low, high = ring.uncovered_lines()
        if low < self.hold_limit:
            raise Ambiguous("hold of ring %d may have fallen before its wait ran out" % ring.number)
        ring.starved = True
        self._next_hold()
        self._release_hold()

    # resets
    def reset_core(self):
        self.hold = None
        self.queue.clear()
        for ring in self.rings:
            ring.reset()
        for name in self.counters:
            self.counters[name] = 0

    # registers
    def enable(self, number):
        """Returns True when the write ends with an error."""
        ring = self.rings[number]
        if ring.enabled:
            return True
        ring.enabled = True
        ring.clear_state()
        if self.hold == number:
            self._next_hold()
            self._release_hold()
        return False

    def disable(self, number):
        ring = self.rings[number]
        if not ring.enabled:
            return
        ring.starved = False
        held = self.hold == number
        if ring.in_frame:
            ring.stream.append(_End(STATUS_DISABLED, False))
            ring.in_frame = False
            ring.frame_fill = 0
        ring.enabled = False
        self._drain(ring, flags_on_current=FLAG_BYTES_AT_MOST)
        if ring.current is not None:
            self._complete(ring, STATUS_DISABLED, 1, ring.current_bytes, FLAG_BYTES_AT_MOST)
        while ring.cached:
            ring.current = ring.cached.popleft()
            ring.current_bytes = 0
            self._complete(ring, STATUS_DISABLED, 1, 0)
        ring.stream.clear()
        ring.placed_low = 0
        ring.placed_high = 0
        ring.claim = CLAIM_NONE
        if held:
            self._next_hold()
        self._release_hold()

    def set_masks(self, number, sof_mask, eof_mask):
        ring = self.rings[number]
        ring.sof_mask = sof_mask & 0xFFFF
        ring.eof_mask = eof_mask & 0xFFFF

    def set_limit(self, number, limit):
        self.rings[number].limit = limit & 0x3FF

    def ring_status(self, number):
        """RING_STATUS bits [4:0] as far as they are fixed without timing."""
        ring = self.rings[number]
        idle = 0 if ring.enabled else 1
        value = idle | (int(ring.in_frame) << 1) | (len(ring.cached) << 2)
        value |= int(ring.current is not None) << 4
        return value

    # descriptor link
    def descriptor(self, descriptor):
        """Returns True when the descriptor is accepted into the cache."""
        ring = self.rings[descriptor.ring]
        if not ring.enabled or len(ring.cached) >= 2:
            self.count("DESCRIPTOR_DISCARDS")
            return False
        ring.cached.append(descriptor)
        before_low, before_high = entries(ring.stream)
        ring.closed_frame = False
        self._drain(ring)
        after_low, after_high = entries(ring.stream)
        # The engine gives the descriptor to its claim, whose entries leave the count. Entries placed
        # from a backlog without a claim stay uncovered until the engine has sent them.
        if ring.claim != CLAIM_CERTAIN:
            ring.placed_high += before_high - after_high
        if ring.claim == CLAIM_NONE and self.drain_held:
            ring.placed_low += before_low - after_low
        # the descriptor takes the whole claim, or the claim's first lines when its buffer fills
        if not ring.stream or ring.closed_frame:
            ring.claim = CLAIM_NONE
        self._release_hold()
        return True

    # transport link
    def packet(self, header, beats, seq, under_hold=False):
        """Returns the name of the counter that the packet moved.

        under_hold marks a header that the port took among the four beats behind the header that
        raised the hold, so that it reaches A3 while the hold is raised.
        """
        if hec(header) != header & 0xFF:
            self.count("DISCARD_HEC")
            return "DISCARD_HEC"
        hop = (header >> 16) & 0x7FF
        if hop >= 64:
            self.count("DISCARD_HOPID")
            return "DISCARD_HOPID"
        ring = self.rings[hop & 63]
        if not ring.enabled:
            self.count("DISCARD_DISABLED")
            return "DISCARD_DISABLED"
        pdf = header >> 28
        sof = (ring.sof_mask >> pdf) & 1
        eof = (ring.eof_mask >> pdf) & 1
        if not sof and not ring.in_frame:
            self.count("DISCARD_OUTSIDE")
            return "DISCARD_OUTSIDE"
        self._release_hold()
        low, high = ring.uncovered_lines()
        if (low >= ring.limit) != (high >= ring.limit):
            raise Ambiguous("line limit falls on an entry of unfixed count on ring %d" % ring.number)
        if low >= ring.limit and ring.starved:
            self.count("DISCARD_LIMIT")
            if ring.in_frame:
                ring.in_frame = False
                self._store(ring, [_End(STATUS_LIMIT, False)])
            return "DISCARD_LIMIT"
        if low >= ring.limit:
            # Behind a hold that has not fallen, a header at its limit either passed with the beats
            # already taken or waited for the hold to fall, and only the timing tells which.
            if self.hold is None:
                self.hold = ring.number
                self.hold_limit = ring.limit
            elif not under_hold:
                if self.hold == ring.number:
                    raise Ambiguous("packet of ring %d at its limit behind its own hold" % ring.number)
                raise Ambiguous("packet of ring %d at its limit while ring %d holds the link"
                                % (ring.number, self.hold))
            elif self.hold != ring.number and ring.number not in (queued for queued, _ in self.queue):
                # a ring taken at its limit under another ring's hold is held next
                self.queue.append((ring.number, ring.limit))
        else:
            ring.starved = False

        self.count("PACKETS")
        items = []
        if sof:
            if ring.in_frame:
                self.count("TRUNCATED")
                items.append(_End(STATUS_TRUNCATED, False))
            ring.in_frame = True
        length = payload_length(header)
        expected_beats = beat_count(length)
        if beats != expected_beats:
            self.count("LENGTH_ERRORS")
            count = received_bytes(length, beats)
            if beats > expected_beats and self._ends_buffer(ring, count):
                raise Ambiguous("extra beats after a byte that fills a buffer on ring %d" % ring.number)
            items.append(_Data(seq, 0, count))
            items.append(_End(STATUS_LENGTH, True, beats > expected_beats, bool(eof)))
            ring.in_frame = False
        else:
            items.append(_Data(seq, 0, length))
            if eof:
                items.append(_End(STATUS_GOOD, True))
                ring.in_frame = False
        self._store(ring, items)
        return "PACKETS"

    def _store(self, ring, items):
        """Appends a packet's items and places what the ring's buffers take."""
        fill = [_Data(None, 0, ring.frame_fill)] if ring.frame_fill else []
        fill_low, fill_high = entries(fill)
        total_low, total_high = entries(fill + items)
        for item in items:
            if isinstance(item, _Data):
                ring.frame_fill = (ring.frame_fill + item.length) % 64
            else:
                ring.frame_fill = 0
        empty = not ring.stream
        backlog = empty and ring.placed_high > 0
        ring.stream.extend(items)
        self._drain(ring)
        if backlog:
            # entries stored while the engine may still hold uncovered ones are uncovered as well
            stream_low, stream_high = entries(ring.stream)
            ring.placed_high += total_high - fill_high - stream_high
            if ring.placed_low > 0:
                ring.placed_low += total_low - fill_low - stream_low
        # The first entry that finds no buffer opens the engine's claim, unless the engine still
        # counts earlier entries, which is certain only while the drain is held. An entry stored
        # behind the end of the claim's frame gives the claim up.
        if empty and ring.stream:
            if ring.placed_high == 0:
                ring.claim = CLAIM_CERTAIN
            elif ring.placed_low > 0:
                ring.claim = CLAIM_NONE
            else:
                ring.claim = CLAIM_POSSIBLE
        if ring.claim != CLAIM_NONE and behind_frame_end(ring.stream):
            ring.claim = CLAIM_NONE

    def _ends_buffer(self, ring, count):
        """True when count more bytes of the open frame end exactly at a buffer end."""
        if ring.stream:
            return False
        if ring.current is not None:
            return ring.current_bytes + count == ring.current.capacity
        if ring.cached:
            return count == ring.cached[0].capacity
        return False

    # drain side
    def _drain(self, ring, flags_on_current=0):
        while ring.stream:
            item = ring.stream[0]
            if ring.current is None:
                if not ring.cached:
                    return
                ring.current = ring.cached.popleft()
                ring.current_bytes = 0
                ring.taken += 1
                if self.drain_held:
                    ring.taken_while_held += 1
            if isinstance(item, _Data):
                room = ring.current.capacity - ring.current_bytes
                count = min(item.length, room)
                self.segments.append(Segment(ring.current.address + ring.current_bytes, item.seq, item.start, count))
                ring.current_bytes += count
                item.start += count
                item.length -= count
                if item.length == 0:
                    ring.stream.popleft()
                if ring.current_bytes == ring.current.capacity:
                    following = ring.stream[0] if item.length == 0 and ring.stream else None
                    if isinstance(following, _End) and following.attached:
                        ring.stream.popleft()
                        self._complete(ring, following.status, 1, ring.current_bytes, flags_on_current)
                    else:
                        self._complete(ring, STATUS_GOOD, 0, ring.current_bytes, flags_on_current)
            else:
                ring.stream.popleft()
                self._complete(ring, item.status, 1, ring.current_bytes, flags_on_current)

    def _complete(self, ring, status, frame_end, byte_count, flags=0):
        descriptor = ring.current
        if descriptor.host_error and status == STATUS_GOOD:
            status = STATUS_HOST
            flags |= FLAG_BYTES_AT_MOST | FLAG_HOST_ERROR_ALLOWED
            self.count("HOST_ERRORS")
        self.completions.append(Completion(descriptor, status, frame_end, byte_count, flags))
        ring.closed_frame = bool(frame_end)
        self.count("BUFFERS")
        if frame_end and status == STATUS_GOOD:
            self.count("FRAMES")
        ring.current = None
        ring.current_bytes = 0

    def idle_without_held_data(self):
        return all(not ring.stream for ring in self.rings)
