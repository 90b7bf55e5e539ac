SEGMENTS = 13
CHANNELS = 4
STREAMS = 12
DECODERS = 6
CARRIER_DELAY = 120

QPSK, QAM16, QAM64 = 0, 1, 2
LAYER_A, LAYER_B, LAYER_C, UNUSED = 0, 1, 2, 3

LANES = {QPSK: 2, QAM16: 4, QAM64: 6}
LANE_DELAYS = {
    QPSK: (120, 0),
    QAM16: (120, 80, 40, 0),
    QAM64: (120, 96, 72, 48, 24, 0),
}

# Depuncturing patterns: period length and the pairs of one period, each as
# the positions of X and Y in the period (None for an erased position).
PUNCTURE = {
    0: (2, ((0, 1),)),
    1: (3, ((0, 1), (None, 2))),
    2: (4, ((0, 1), (None, 2), (3, None))),
    3: (6, ((0, 1), (None, 2), (3, None), (None, 4), (5, None))),
    4: (8, ((0, 1), (None, 2), (None, 3), (None, 4), (5, None), (None, 6), (7, None))),
}

PACKET_TMCC = 1
PACKET_SCALE = 2
PACKET_RATE_MODE = 3
PACKET_ASSIGN = 4

MODE_PARTIAL = 0
MODE_FULL = 1

DEFAULT_SCALE = 128


class ModelError(Exception):
    """A case that the model cannot predict without knowing the timing."""


def signed10(value):
    value &= 1023
    return value - 1024 if value >= 512 else value


def modulation_of(code):
    return QAM64 if code >= 3 else code


def rate_of(code):
    return min(code, 4)


class ParameterSet:
    def __init__(self, segments, modulation, rate):
        self.segments = list(segments)
        self.modulation = list(modulation)
        self.rate = list(rate)

    @classmethod
    def default(cls):
        return cls([LAYER_A] + [LAYER_B] * 12, [QPSK, QAM64, QPSK], [1, 2, 0])

    @classmethod
    def from_payload(cls, payload):
        segments = [(payload[s // 4] >> (2 * (s % 4))) & 3 for s in range(SEGMENTS)]
        modulation = [modulation_of(payload[4 + layer] & 3) for layer in range(3)]
        rate = [rate_of((payload[4 + layer] >> 2) & 7) for layer in range(3)]
        return cls(segments, modulation, rate)

    def layer_of(self, segment):
        if segment >= SEGMENTS:
            return None
        code = self.segments[segment]
        return None if code == UNUSED else code


def tmcc_payload(segments, modulation_codes, rate_codes):
    """Payload bytes of a TMCC packet, with raw codes as they go on the wire."""
    payload = [0] * 7
    for segment, code in enumerate(segments):
        payload[segment // 4] |= (code & 3) << (2 * (segment % 4))
    for layer in range(3):
        payload[4 + layer] = (modulation_codes[layer] & 3) | ((rate_codes[layer] & 7) << 2)
    return payload


def soft_bits(modulation, in_i, in_q, csi, scale):
    result = []
    for lane in range(LANES[modulation]):
        x = in_i if lane % 2 == 0 else in_q
        if lane < 2:
            metric = x
        elif lane < 4:
            metric = abs(x) - (128 if modulation == QAM16 else 256)
        else:
            metric = abs(256 - abs(x)) - 128
        value = (metric * csi * scale + 32768) // 65536
        result.append(max(-7, min(7, value)))
    return result


class Pair:
    __slots__ = ("x", "y", "erase", "sof", "decoder")

    def __init__(self, x, y, erase, sof):
        self.x = x
        self.y = y
        self.erase = erase
        self.sof = sof
        self.decoder = None

    @property
    def data(self):
        return ((self.y & 15) << 4) | (self.x & 15)

    def __repr__(self):
        return "Pair(data=%02x erase=%d sof=%d decoder=%s)" % (
            self.data, self.erase, self.sof, self.decoder)


class Layer:
    """One layer of one channel between two parameter-set swaps."""

    def __init__(self, modulation, rate):
        self.lanes = LANES[modulation]
        self.delays = LANE_DELAYS[modulation]
        self.period, self.pattern = PUNCTURE[rate]
        self.soft = []
        self.sof_marks = set()
        self.next_pair = 0

    def positions(self, index):
        period, slot = divmod(index, len(self.pattern))
        base = period * self.period
        x, y = self.pattern[slot]
        return (None if x is None else base + x, None if y is None else base + y)

    def soft_bit(self, position):
        carrier, lane = divmod(position, self.lanes)
        source = carrier + self.delays[lane]
        if source < len(self.soft):
            return self.soft[source][lane], 0
        return 0, 1

    def is_sof(self, position):
        if position is None or position % self.lanes:
            return False
        return position // self.lanes in self.sof_marks

    def make_pair(self, x, y, complete):
        x_value, x_erase = (0, 1) if x is None else self.soft_bit(x)
        if y is None or not complete:
            y_value, y_erase = 0, 1
        else:
            y_value, y_erase = self.soft_bit(y)
        sof = self.is_sof(x) or (complete and self.is_sof(y))
        return Pair(x_value, y_value, x_erase | (y_erase << 1), int(sof))

    def add(self, bits, sof):
        if sof:
            self.sof_marks.add(len(self.soft))
        self.soft.append(bits)

    def emit(self, flush):
        """Pairs that have become complete, in order.

        Output carrier j is complete once input carrier j + 120 has arrived,
        so without a flush only the soft bits of the first N - 120 output
        carriers are there. A flush makes all N output carriers complete,
        with their missing delayed lanes erased, and closes a pair that the
        stream leaves half filled with an erased position.
        """
        received = len(self.soft)
        if flush:
            limit = received * self.lanes
        else:
            limit = max(0, received - CARRIER_DELAY) * self.lanes
        pairs = []
        while True:
            x, y = self.positions(self.next_pair)
            last = max(p for p in (x, y) if p is not None)
            if last < limit:
                pairs.append(self.make_pair(x, y, True))
            elif flush and x is not None and y is not None and x < limit:
                pairs.append(self.make_pair(x, y, False))
            else:
                break
            self.next_pair += 1
        return pairs


class BeatFlags:
    __slots__ = ("discard", "packet_last", "swap", "switch")

    def __init__(self):
        self.discard = False
        self.packet_last = False
        self.swap = False
        self.switch = False


class Channel:
    def __init__(self, index):
        self.index = index
        self.current = ParameterSet.default()
        self.pending = None
        self.scale = DEFAULT_SCALE
        self.layers = self.new_layers()
        self.sof_pending = [False] * 3
        self.err = False
        self.packet = None

    def new_layers(self):
        return [Layer(self.current.modulation[layer], self.current.rate[layer]) for layer in range(3)]


class Block:
    """The whole block: four channels, allocator table and clock mode."""

    def __init__(self):
        self.out = [[] for _ in range(STREAMS)]
        self.reset()

    @staticmethod
    def default_table():
        table = [None] * STREAMS
        for channel in range(CHANNELS):
            table[3 * channel + 1] = channel
        table[0] = table[3] = 4
        table[6] = table[9] = 5
        return table

    def reset(self):
        self.channels = [Channel(c) for c in range(CHANNELS)]
        self.table = self.default_table()
        self.pending_table = {}
        self.mode = MODE_PARTIAL
        self.sof_since_drain = [False] * STREAMS
        self.busy_channels = set(range(CHANNELS))

    # PAIR OUTPUT
    def send(self, stream, pairs):
        for pair in pairs:
            if pair.sof and stream in self.pending_table:
                self.table[stream] = self.pending_table.pop(stream)
            pair.decoder = self.table[stream]
            if pair.sof:
                self.sof_since_drain[stream] = True
            self.out[stream].append(("pair", pair))

    def drain_point(self, channel):
        for layer in range(3):
            self.sof_since_drain[3 * channel + layer] = False

    # BEATS
    def beat(self, channel, cfg, sof, seg, in_i, in_q, csi):
        """One accepted beat, with its fields as the port carries them."""
        flags = BeatFlags()
        if cfg:
            self.config_byte(channel, in_i & 0xFF, flags)
        else:
            self.carrier(channel, sof, seg, signed10(in_i), signed10(in_q), csi, flags)
        return flags

    def carrier(self, channel, sof, seg, in_i, in_q, csi, flags):
        ch = self.channels[channel]
        if sof and ch.pending is not None:
            flags.swap = True
            for layer in range(3):
                self.send(3 * channel + layer, ch.layers[layer].emit(flush=True))
            ch.current = ch.pending
            ch.pending = None
            ch.layers = ch.new_layers()
        if sof:
            ch.sof_pending = [True] * 3
        layer = ch.current.layer_of(seg)
        if layer is None:
            ch.err = True
            flags.discard = True
            return
        bits = soft_bits(ch.current.modulation[layer], in_i, in_q, csi, ch.scale)
        ch.layers[layer].add(bits, ch.sof_pending[layer])
        ch.sof_pending[layer] = False
        self.send(3 * channel + layer, ch.layers[layer].emit(flush=False))

    def config_byte(self, channel, byte, flags):
        ch = self.channels[channel]
        if ch.packet is None:
            ch.packet = (byte >> 4, byte & 15, [])
        else:
            ch.packet[2].append(byte)
        kind, length, payload = ch.packet
        if len(payload) < length:
            return
        ch.packet = None
        flags.packet_last = True
        if kind == PACKET_TMCC and length == 7:
            ch.pending = ParameterSet.from_payload(payload)
        elif kind == PACKET_SCALE and length == 1:
            ch.scale = payload[0]
        elif kind == PACKET_RATE_MODE and length == 1:
            target = payload[0] & 1
            if target != self.mode:
                self.mode = target
                flags.switch = True
        elif kind == PACKET_ASSIGN:
            for entry in payload:
                stream = entry >> 4
                decoder = entry & 7
                if stream >= STREAMS:
                    continue
                if stream // 3 != channel and stream // 3 in self.busy_channels:
                    raise ModelError(
                        "assignment of stream %d on channel %d while channel %d carries traffic"
                        % (stream, channel, stream // 3))
                if self.sof_since_drain[stream]:
                    raise ModelError(
                        "assignment of stream %d on channel %d while a sof pair of it may be in flight"
                        % (stream, channel))
                self.pending_table[stream] = decoder if decoder < DECODERS else None

    def errors(self):
        return [ch.err for ch in self.channels]

    def held_pairs(self, stream):
        """Pairs of a stream that only a later carrier or a swap can release."""
        channel, layer = divmod(stream, 3)
        return len(_copy_layer(self.channels[channel].layers[layer]).emit(flush=True))


def _copy_layer(layer):
    copy = Layer.__new__(Layer)
    copy.__dict__.update(layer.__dict__)
    copy.soft = layer.soft
    return copy


# SCENARIOS

class Beat:
    __slots__ = ("cfg", "sof", "seg", "in_i", "in_q", "csi", "gap", "flags")

    def __init__(self, cfg, sof, seg, in_i, in_q, csi, gap=0):
        self.cfg = cfg
        self.sof = sof
        self.seg = seg
        self.in_i = in_i
        self.in_q = in_q
        self.csi = csi
        self.gap = gap
        self.flags = None


BARRIERS = ("sync", "epoch", "end")


def run(channel_ops):
    """Expected output of four channel op lists.

    Each list holds ("beat", Beat), ("drain", mark), ("sync", id),
    ("epoch", number), ("end",) and ops that only pace the testbench. The
    channels run independently between two barriers (sync, epoch, end),
    which all four reach together. An epoch starts after a reset. Returns
    the item list of every stream: ("pair", Pair), ("mark", id) at a drain
    point of its channel and ("epoch", number), and sets the flags of every
    beat. Beats after a mid-traffic reset point are still modelled, since
    the testbench accepts any prefix of such an epoch.
    """
    block = Block()
    streams = [[] for _ in range(STREAMS)]
    block.out = streams
    position = [0] * CHANNELS
    errors = []
    while True:
        segments = []
        for channel in range(CHANNELS):
            ops = channel_ops[channel]
            start = position[channel]
            stop = start
            while ops[stop][0] not in BARRIERS:
                stop += 1
            segments.append(ops[start:stop])
            position[channel] = stop + 1
        barrier = {channel_ops[c][position[c] - 1] for c in range(CHANNELS)}
        if len(barrier) != 1:
            raise ModelError("channels meet different barriers: %s" % sorted(barrier))
        barrier = barrier.pop()
        block.busy_channels = {c for c in range(CHANNELS) if any(op[0] == "beat" for op in segments[c])}
        for channel in range(CHANNELS):
            for op in segments[channel]:
                if op[0] == "beat":
                    beat = op[1]
                    beat.flags = block.beat(channel, beat.cfg, beat.sof, beat.seg, beat.in_i, beat.in_q, beat.csi)
                elif op[0] == "drain":
                    block.drain_point(channel)
                    for layer in range(3):
                        streams[3 * channel + layer].append(("mark", op[1]))
        if barrier[0] == "epoch":
            if barrier[1] > 0:
                errors.append(block.errors())
            block.reset()
            for stream in range(STREAMS):
                streams[stream].append(("epoch", barrier[1]))
        elif barrier[0] == "end":
            errors.append(block.errors())
            return streams, errors, block
