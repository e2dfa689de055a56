import dataclasses

DELAY_DEPTH = 6
TILES = 4
BEAMS = 2
ELEMENTS = 16
BEATS = 8
CHANNELS = TILES * BEAMS

CODE_A = (1, 1, 1, -1, 1, 1, -1, 1)
CODE_B = (1, 1, 1, -1, -1, -1, 1, -1)

HEADER = 0xA5
COMMAND_WRITE = 0x01
COMMAND_SETUP = 0x02
COMMAND_LENGTH = {COMMAND_WRITE: 3, COMMAND_SETUP: 1}
CUT_OFF_GAP = 32

ROLE_A = 0
ROLE_B = 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def element_samples(word):
    return signed(word, 12), signed(word >> 12, 12)


def delay_eighths(coefficients, element, depth=DELAY_DEPTH):
    c0, sx, sy, fc = coefficients
    u = 2 * (element % 4) - 3
    v = 2 * (element // 4) - 3
    r2 = u * u + v * v
    d = (c0 & 0x7F) + signed(sx, 6) * u + signed(sy, 6) * v + (signed(fc, 6) * r2) // 4
    return max(0, min(8 * depth - 9, d))


def beam_sum(history, coefficients, depth=DELAY_DEPTH):
    total = 0
    for element in range(ELEMENTS):
        d = delay_eighths(coefficients, element, depth)
        tap, f = d // 8, d % 8
        total += history(element, tap) * (8 - f) + history(element, tap + 1) * f
    return (total + 8) >> 4


def correlate(beam_sums, code, shift):
    c = sum(code[7 - j] * beam_sums[j] for j in range(8))
    h = (1 << (shift - 1)) if shift else 0
    return sat16((c + h) >> shift)


def register_address(tile, beam, field):
    return 0x10 + 8 * tile + 4 * beam + field


def first_frame(strobe_cycle, strobe_lead):
    return -(-(strobe_cycle + 1 + strobe_lead) // 8)


def strobe_cycles(frame, strobe_lead):
    """The eight strobe cycles that make a frame sample 0. The two firings of a pair are coherent when their
    strobes take the same place in their frames' cycles, that is, when they are a multiple of 8 cycles apart."""
    return range(8 * frame - strobe_lead - 8, 8 * frame - strobe_lead)


@dataclasses.dataclass
class Settings:
    line_len: int = 2047
    corr_shift: int = 3
    coefficients: list = dataclasses.field(
        default_factory=lambda: [[[0, 0, 0, 0] for _ in range(BEAMS)] for _ in range(TILES)])

    def copy(self):
        return Settings(self.line_len, self.corr_shift,
                        [[list(beam) for beam in tile] for tile in self.coefficients])

    def write(self, address, data):
        if address == 0x00:
            self.line_len = data & 0x7FF
        elif address == 0x01:
            self.corr_shift = data & 0x3
        elif 0x10 <= address <= 0x2F:
            offset = address - 0x10
            tile, beam, field = offset // 8, (offset // 4) % 2, offset % 4
            self.coefficients[tile][beam][field] = data & (0x7F if field == 0 else 0x3F)
        else:
            return False
        return True


class Decoder:
    def __init__(self):
        self.state = "idle"
        self.bytes = []
        self.last_byte = None

    def step(self, cycle, byte):
        """Takes the byte of this cycle (or None) and returns the packet that ends here, if any."""
        if byte is None:
            if self.state == "packet" and cycle - self.last_byte >= CUT_OFF_GAP:
                self.state = "idle"
                return ("cut", None)
            return None
        if self.state == "idle":
            if byte == HEADER:
                self.state, self.bytes, self.last_byte = "packet", [], cycle
            return None
        self.bytes.append(byte)
        self.last_byte = cycle
        if len(self.bytes) < 2 or len(self.bytes) < self.bytes[1] + 3:
            return None
        self.state = "idle"
        command, length, *payload = self.bytes
        check = payload.pop()
        expected = command ^ length
        for value in payload:
            expected ^= value
        if check != expected or COMMAND_LENGTH.get(command) != length:
            return ("bad", None)
        return (command, payload)


@dataclasses.dataclass
class Line:
    strobe: int
    role: int
    number: int
    first_frame: int
    settings: Settings
    paired: bool = False

    def status_cycle(self, uplink_latency):
        return 8 * (self.first_frame + self.settings.line_len + 1) + uplink_latency


class Cluster:
    """Frame n's beat 0 is written into the delay lines in cycle 8n; downlink events use the same cycle count."""

    def __init__(self, uplink_latency, strobe_lead, depth=DELAY_DEPTH):
        self.uplink_latency = uplink_latency
        self.strobe_lead = strobe_lead
        self.depth = depth

    def run(self, frames, downlink, last_cycle, lines_before=0, dropouts=(), level_warnings=()):
        """frames[n][t] is a list of eight lane words, None for a beat that the tile did not run.

        downlink maps a cycle to (byte or None, strobe). Returns the uplink as a list of (cycle, word)."""
        lines, packet_errors, strobe_errors = self._control(downlink, last_cycle, lines_before)
        partials = self._partials(frames, lines)
        words = []
        previous_status = -(1 << 30)
        for index, line in enumerate(lines):
            length = line.settings.line_len + 1
            base = 8 * line.first_frame + self.uplink_latency
            if line.role == ROLE_B:
                paired = line.paired
                a_line = lines[index - 1] if paired else None
                for s in range(length):
                    for c in range(CHANNELS):
                        total = partials[line.first_frame + s][c]
                        if paired:
                            total += partials[a_line.first_frame + s][c]
                        words.append((base + 8 * s + c, ((total & 0x1FFFF) << 14) | (c << 11) | s))
            status_cycle = line.status_cycle(self.uplink_latency)
            words.append((status_cycle, self._status(
                line, frames, previous_status, status_cycle, packet_errors, strobe_errors,
                dropouts, level_warnings)))
            previous_status = status_cycle
        return sorted(words)

    def _control(self, downlink, last_cycle, lines_before):
        shadow, decoder = Settings(), Decoder()
        role, accepted = ROLE_A, lines_before
        lines, packet_errors, strobe_errors = [], [], []
        pending = None
        for cycle in range(last_cycle + 1):
            byte, strobe = downlink.get(cycle, (None, False))

            # a strobe copies the shadow values from before a packet that takes effect in its cycle
            if strobe:
                active = lines and cycle <= lines[-1].status_cycle(self.uplink_latency)
                if active:
                    strobe_errors.append(cycle)
                else:
                    accepted += 1
                    line = Line(cycle, role, accepted % 32, first_frame(cycle, self.strobe_lead), shadow.copy())
                    previous = lines[-1] if lines else None
                    line.paired = (role == ROLE_B and previous is not None and previous.role == ROLE_A
                                   and previous.settings.line_len == line.settings.line_len)
                    lines.append(line)

            if pending is not None:
                command, payload = pending
                if command == "bad":
                    packet_errors.append(cycle)
                elif command == COMMAND_WRITE:
                    if not shadow.write(payload[0], (payload[1] << 8) | payload[2]):
                        packet_errors.append(cycle)
                elif command == COMMAND_SETUP:
                    role = payload[0] & 1
                pending = None

            ended = decoder.step(cycle, byte)
            if ended is not None:
                if ended[0] == "cut":
                    packet_errors.append(cycle + 1)
                else:
                    pending = ended
        return lines, packet_errors, strobe_errors

    def _partials(self, frames, lines):
        settings, code = Settings(), CODE_A
        starts = {line.first_frame: line for line in lines}
        x = [[[0] * ELEMENTS for _ in range(len(frames))] for _ in range(TILES)]
        sums = [[[0] * len(frames) for _ in range(BEAMS)] for _ in range(TILES)]
        partials = []
        for n, frame in enumerate(frames):
            if n in starts:
                settings = starts[n].settings
                code = CODE_B if starts[n].role == ROLE_B else CODE_A
            row = []
            for t in range(TILES):
                for b, word in enumerate(frame[t]):
                    if word is not None:
                        x[t][n][2 * b], x[t][n][2 * b + 1] = element_samples(word)

                def history(element, tap, t=t, n=n):
                    return x[t][n - tap][element] if n - tap >= 0 else 0

                for k in range(BEAMS):
                    sums[t][k][n] = beam_sum(history, settings.coefficients[t][k], self.depth)
                    recent = [sums[t][k][n - j] if n - j >= 0 else 0 for j in range(8)]
                    row.append(correlate(recent, code, settings.corr_shift))
            partials.append(row)
        return partials

    def _status(self, line, frames, previous_status, status_cycle, packet_errors, strobe_errors,
                dropouts, level_warnings):
        def beat_running(t, beat_cycle):
            n, b = divmod(beat_cycle, 8)
            n = max(0, min(len(frames) - 1, n))
            return frame_running(t, n, b)

        def frame_running(t, n, b):
            return frames[n][t][b] is not None

        window = range(max(0, line.strobe), status_cycle - 1)
        word = 1 << 31
        word |= line.role << 30
        word |= int(line.role == ROLE_B and not line.paired) << 29
        for t in range(TILES):
            word |= int(beat_running(t, status_cycle - 2)) << (25 + t)
            word |= int(any(not beat_running(t, cycle) for cycle in window)) << (21 + t)
            word |= int(any(tile == t and cycle in window for tile, cycle in dropouts)) << (17 + t)
            word |= int(any(tile == t and cycle in window for tile, cycle in level_warnings)) << (13 + t)
        counted = range(previous_status - 1, status_cycle - 1)
        word |= min(15, sum(cycle in counted for cycle in packet_errors)) << 9
        word |= min(15, sum(cycle in counted for cycle in strobe_errors)) << 5
        word |= line.number & 0x1F
        return word


def packet(command, payload, check=None):
    body = [command, len(payload), *payload]
    value = 0
    for byte in body:
        value ^= byte
    return [HEADER, *body, value if check is None else check]


def write_packet(address, data):
    return packet(COMMAND_WRITE, [address, (data >> 8) & 0xFF, data & 0xFF])


def setup_packet(role):
    return packet(COMMAND_SETUP, [role & 1])
