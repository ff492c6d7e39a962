"""Event-level reference model of the evb_slice event builder."""

LANES = 8
SLOTS = 64
PAGES = 64

# Clock periods and the head timeout
RX_PERIOD_NS = 2.56
CORE_PERIOD_NS = 0.8889
TIMEOUT_RESET = 0x20

# Add the latency bound to the lanes' skew, because a fragment can reach the tracker up to that long after its
# last block.
LATENCY_NS = 32.0

SYNC_DATA = 0b01
SYNC_CONTROL = 0b10
IDLE_BLOCK = 0x1E00_0000_0000_0000

# Port counter numbers
GOOD = 0
CRC_ERROR = 1
FRAMING_ERROR = 2
HEADER_ERROR = 3
CUT = 4
TRUNCATED = 5
LATE = 6
DUPLICATE = 7
WINDOW_DROP = 8
MISSING_MARKED = 9
COUNTERS = 10

# Register addresses
ADDR_ID = 0x000
ADDR_EXPECTED = 0x001
ADDR_TIMEOUT = 0x002
ADDR_PRIORITY = 0x003
ADDR_HEAD_EVENT = 0x004
ADDR_STATUS = 0x005
ADDR_DISPATCHED = 0x006
ADDR_TIMEOUTS = 0x007
ADDR_PORT_COUNTERS = 0x040
ID_VALUE = 0x4556_4231

MASK32 = 0xFFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF


def header_check(word):
    """CRC-8 (0x07, init 0) over header bits 63..8, MSB first."""
    crc = 0
    for i in range(63, 7, -1):
        feedback = ((crc >> 7) & 1) ^ ((word >> i) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc32_word(crc, word):
    """CRC-32 (0x04C11DB7, no reflection) over one 64-bit word, MSB first."""
    for i in range(63, -1, -1):
        feedback = ((crc >> 31) & 1) ^ ((word >> i) & 1)
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= 0x04C1_1DB7
    return crc


def make_header(number, source, count, flags=0):
    word = ((number & MASK32) << 32) | ((source & 0xFF) << 24) | ((count & 0x3FF) << 14) | ((flags & 0x3F) << 8)
    return word | header_check(word)


def fragment_words(number, source, count, payload, flags=0):
    """Header, payload and (for a non-empty fragment) the trailer, as sent on a lane."""
    words = [make_header(number, source, count, flags)] + list(payload)
    if count > 0:
        crc = 0xFFFF_FFFF
        for word in words:
            crc = crc32_word(crc, word)
        words.append(crc)
    return words


def earlier(a, b):
    """True when event number a comes before b, modulo 2^32."""
    return ((a - b) & MASK32) >> 31 == 1


class Fragment:
    def __init__(self, lane, header, time):
        self.lane = lane
        self.header = header
        self.number = header >> 32
        self.count = (header >> 14) & 0x3FF
        self.words = [header]
        self.time = time


class Port:
    """Receive lane and input port of one lane, at the entry level."""

    HUNT, IDLE, PAYLOAD, TRAILER = range(4)

    def __init__(self, lane):
        self.lane = lane
        self.state = Port.HUNT
        self.remaining = 0
        self.crc = 0
        self.current = None
        self.counters = [0] * COUNTERS
        self.judged = []

    def block(self, valid, sync, data, time):
        if not valid:
            return
        data_block = sync == SYNC_DATA
        control_block = sync == SYNC_CONTROL
        if self.state == Port.HUNT:
            if control_block:
                self.state = Port.IDLE
        elif self.state == Port.IDLE:
            if data_block:
                if header_check(data) == data & 0xFF and (data >> 24) & 0xFF == self.lane:
                    self.remaining = (data >> 14) & 0x3FF
                    self.crc = crc32_word(0xFFFF_FFFF, data)
                    if self.remaining:
                        self.state = Port.PAYLOAD
                    self.head(data, time)
                else:
                    self.error(HEADER_ERROR)
                    self.state = Port.HUNT
            elif not control_block:
                self.error(FRAMING_ERROR)
                self.state = Port.HUNT
        elif self.state == Port.PAYLOAD:
            if data_block:
                self.crc = crc32_word(self.crc, data)
                self.remaining -= 1
                if self.remaining == 0:
                    self.state = Port.TRAILER
                if self.current:
                    self.current.words.append(data)
            elif control_block:
                self.error(CUT)
                self.state = Port.IDLE
            else:
                self.error(FRAMING_ERROR)
                self.state = Port.HUNT
        else:
            if data_block:
                self.state = Port.IDLE
                self.judge(data == self.crc, time)
            elif control_block:
                self.error(CUT)
                self.state = Port.IDLE
            else:
                self.error(FRAMING_ERROR)
                self.state = Port.HUNT

    def head(self, data, time):
        if self.current:
            self.counters[CUT] += 1
        self.current = Fragment(self.lane, data, time)
        if self.current.count == 0:
            self.judge(True, time)

    def error(self, counter):
        self.counters[counter] += 1
        if counter != HEADER_ERROR:
            self.current = None

    def judge(self, ok, time):
        fragment = self.current
        self.current = None
        fragment.time = time
        if ok:
            self.judged.append(fragment)
        else:
            self.counters[CRC_ERROR] += 1


class Event:
    def __init__(self, number):
        self.number = number
        self.present = {}
        self.missing = 0


class Slice:
    """The slice at the event level: lane block streams in, link events, counters and registers out.

    Fragments are judged in lane order of time. Dispatch is not timed and no head times out, so the stimulus must
    keep every expected lane delivering, or skipping with a later fragment, up to its last event. The lanes'
    fragments and marks of one event must also lie closer together than the timeout, and build() checks this.
    """

    def __init__(self, expected=0xFF, timeout=TIMEOUT_RESET):
        self.expected = expected
        self.timeout = timeout
        self.ports = [Port(k) for k in range(LANES)]
        self.events = []
        self.head = None

    def run(self, cycles):
        """cycles: list of per-cycle lists of (valid, sync, data), one per lane."""
        for time, blocks in enumerate(cycles):
            for lane, (valid, sync, data) in enumerate(blocks):
                self.ports[lane].block(valid, sync, data, time)
        self.build()
        return self

    def build(self):
        judged = sorted((f for port in self.ports for f in port.judged), key=lambda f: (f.time, f.lane))
        if not judged:
            return
        self.head = judged[0].number
        arrived = {}
        times = {}
        last = [None] * LANES
        for fragment in judged:
            port = self.ports[fragment.lane]
            counters = port.counters

            # A fragment that passed its checks counts as good, also when it is then dropped
            counters[GOOD] += 1
            previous = last[fragment.lane]
            if previous is not None and (fragment.number == previous or earlier(fragment.number, previous)):
                counters[DUPLICATE] += 1
                continue
            if earlier(fragment.number, self.head):
                counters[LATE] += 1
                continue
            start = self.head if previous is None else (previous + 1) & MASK32
            number = start
            while number != fragment.number:
                arrived.setdefault(number, {})[fragment.lane] = None
                times.setdefault(number, []).append(fragment.time)
                counters[MISSING_MARKED] += 1
                number = (number + 1) & MASK32
            arrived.setdefault(fragment.number, {})[fragment.lane] = fragment
            times.setdefault(fragment.number, []).append(fragment.time)
            last[fragment.lane] = fragment.number

        # Dispatch in order while complete
        number = self.head
        while number in arrived:
            sources = arrived[number]
            if any(self.expected >> k & 1 and k not in sources for k in range(LANES)):
                break
            self.check_skew(number, times[number])
            event = Event(number)
            event.present = {k: f for k, f in sources.items() if f is not None}
            present_mask = sum(1 << k for k in event.present)
            event.missing = self.expected & ~present_mask & 0xFF
            self.events.append(event)
            number = (number + 1) & MASK32

    def check_skew(self, number, times):
        """Refuse an event whose lanes lie so far apart that the slice would time out its head."""
        skew_ns = (max(times) - min(times)) * RX_PERIOD_NS
        timeout_ns = self.timeout * 16 * CORE_PERIOD_NS
        if self.timeout and skew_ns + LATENCY_NS >= timeout_ns:
            raise ValueError("event %08x: lanes %.1f ns apart, a TIMEOUT of 0x%x (%.1f ns) would time it out" % (
                number, skew_ns, self.timeout, timeout_ns))

    def beats(self, event):
        """The event on a link: (first, last, 128-bit data) beats."""
        present = sum(1 << k for k in event.present)
        words = []
        for k in sorted(event.present):
            fragment = event.present[k]
            if fragment.count > 0:
                words.extend(fragment.words[:fragment.count + 1])
        total = 2 + len(words)
        header = (event.number << 32) | (present << 24) | (event.missing << 16)
        beats = [header | (total << 64)]
        if len(words) % 2:
            words.append(0)
        for i in range(0, len(words), 2):
            beats.append(words[i] | (words[i + 1] << 64))
        return [(i == 0, i == len(beats) - 1, beat) for i, beat in enumerate(beats)]

    def registers(self):
        """Register values at the end, once the slice is idle."""
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_EXPECTED: self.expected,
            ADDR_TIMEOUT: self.timeout,
            ADDR_PRIORITY: 0,
            ADDR_TIMEOUTS: 0,
            ADDR_DISPATCHED: len(self.events),
            ADDR_STATUS: (1 << 8) | ((PAGES - 2 * LANES) << 16),
        }
        if self.events:
            values[ADDR_HEAD_EVENT] = (self.events[-1].number + 1) & MASK32
        for k, port in enumerate(self.ports):
            for c in range(COUNTERS):
                values[ADDR_PORT_COUNTERS + 16 * k + c] = port.counters[c] & 0xFFFF
        return values
