#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ldm_model as m  # noqa: E402

# CHANNEL OPS
OP_BEAT, OP_SYNC, OP_DRAIN, OP_NOSTALL, OP_MEASURE, OP_EPOCH, OP_IDLE, OP_END, OP_JUMP, OP_WINDOW = range(10)

# CONTROL OPS
(C_SYNC_WAIT, C_RELEASE, C_WAIT_PS, C_RESET, C_SYSCLK, C_ACKDELAY, C_READY,
 C_CHECK_STUCK, C_WAIT_MODE, C_RESET_SWEEP, C_RATE, C_END, C_CLOCK, C_CAPTURE, C_HOLD_SWITCH) = range(1, 16)
HOLD_AFTER_SWAP = 1 << 16

# PAIR FILE WORDS
W_MARK, W_EPOCH, W_END, W_ROUTE = range(4)

SYSCLK_RUN, SYSCLK_STOP_LOW, SYSCLK_STOP_HIGH, SYSCLK_FOLLOW = range(4)
READY_ALL, READY_RANDOM, READY_HOLD, READY_RANDOM_SOME = range(4)

HEADER_WORDS = 21
BEAT_WORDS_MAX = 1 << 17
PAIR_WORDS_MAX = 1 << 20
RESET_MIN_PS = 123100
CARRIERS_PER_SEGMENT = 384

POINTS = {
    m.QPSK: (-64, 64),
    m.QAM16: (-192, -64, 64, 192),
    m.QAM64: (-448, -320, -192, -64, 64, 192, 320, 448),
}


def packet_tmcc(segments, modulation_codes, rate_codes):
    return [0x17] + m.tmcc_payload(segments, modulation_codes, rate_codes)


def packet_rate_mode(full):
    return [0x31, 1 if full else 0]


def packet_scale(scale):
    return [0x21, scale]


def packet_assign(entries):
    return [0x40 | len(entries)] + [(stream << 4) | decoder for stream, decoder in entries]


class Case:
    def __init__(self, name, seed, watchdog_us):
        self.name = name
        self.rng = random.Random("%s-%d" % (name, seed))
        self.seed = seed
        self.watchdog_us = watchdog_us
        self.ops = [[("epoch", 0)] for _ in range(m.CHANNELS)]
        self.control = []
        self.epoch = 0
        self.next_sync = 1
        self.marks = [0] * m.CHANNELS
        self.mode = m.MODE_PARTIAL
        self.switches = 0
        self.sets = [m.ParameterSet.default() for _ in range(m.CHANNELS)]
        self.pending = [None] * m.CHANNELS

    # BEATS
    def beat(self, channel, cfg, sof, seg, in_i, in_q, csi, gap=0):
        self.ops[channel].append(("beat", m.Beat(cfg, sof, seg, in_i, in_q, csi, gap)))

    def packet(self, channel, data, gap=0, between=None):
        """Configuration bytes, with other carrier fields random since they are ignored."""
        for index, byte in enumerate(data):
            if between and index > 0:
                between(channel)
            junk_i = (self.rng.randrange(4) << 8) | byte
            self.beat(channel, 1, self.rng.randrange(2), self.rng.randrange(16),
                      junk_i, self.rng.randrange(1024), self.rng.randrange(64),
                      gap if index == 0 else self.rng.choice((0, 0, gap)))
        kind = data[0] >> 4
        if kind == m.PACKET_RATE_MODE and len(data) == 2 and (data[0] & 15) == 1:
            if (data[1] & 1) != self.mode:
                self.mode = data[1] & 1
                self.switches += 1
        if kind == m.PACKET_TMCC and len(data) == 8 and (data[0] & 15) == 7:
            self.pending[channel] = m.ParameterSet.from_payload(data[1:])

    def carrier(self, channel, seg, sof=0, gap=0, noise=24, csi=None):
        if sof and self.pending[channel] is not None:
            self.sets[channel] = self.pending[channel]
            self.pending[channel] = None
        layer = self.sets[channel].layer_of(seg) if seg < m.SEGMENTS else None
        modulation = self.sets[channel].modulation[layer] if layer is not None else m.QPSK
        points = POINTS[modulation]
        in_i = self.clip(self.rng.choice(points) + int(self.rng.gauss(0, noise)))
        in_q = self.clip(self.rng.choice(points) + int(self.rng.gauss(0, noise)))
        if csi is None:
            csi = self.rng.randrange(24, 64)
        self.beat(channel, 0, sof, seg, in_i & 1023, in_q & 1023, csi, gap)

    @staticmethod
    def clip(value):
        return max(-512, min(511, value))

    def symbol(self, channel, segments=range(m.SEGMENTS), sof=True, gap=0, skip_first=False):
        first = True
        for seg in segments:
            for _ in range(CARRIERS_PER_SEGMENT):
                if not (first and skip_first):
                    self.carrier(channel, seg, sof=int(first and sof), gap=gap)
                first = False

    def frame(self, channel, count, gap_choices=(0,), bad_segments=0.0, sof=True, sof_rate=0.004):
        used = [s for s in range(m.SEGMENTS) if self.sets[channel].segments[s] != m.UNUSED] or [0]
        for index in range(count):
            seg = self.rng.choice(used)
            if self.rng.random() < bad_segments:
                seg = self.rng.choice([13, 14, 15] + [s for s in range(m.SEGMENTS) if s not in used])
            self.carrier(channel, seg, sof=int(sof and index == 0) or int(self.rng.random() < sof_rate),
                         gap=self.rng.choice(gap_choices))

    # CHANNEL PACING
    def op(self, channel, *op):
        self.ops[channel].append(op)

    def drain(self, channel):
        self.marks[channel] += 1
        self.ops[channel].append(("drain", (channel, self.marks[channel])))

    def sync(self, actions=()):
        number = self.next_sync
        self.next_sync += 1
        for channel in range(m.CHANNELS):
            self.ops[channel].append(("sync", number))
        self.control.append((C_SYNC_WAIT, number))
        self.control.extend(actions)
        self.control.append((C_RELEASE, number))

    def drain_all(self, actions=()):
        for channel in range(m.CHANNELS):
            self.drain(channel)
        self.sync(actions)

    def reset(self, lossy, length_ps=RESET_MIN_PS, before=()):
        self.epoch += 1
        for channel in range(m.CHANNELS):
            self.ops[channel].append(("epoch", self.epoch))
        self.control.extend(before)
        self.control.append((C_RESET, int(lossy), length_ps))
        self.mode = m.MODE_PARTIAL
        self.switches = 0
        self.sets = [m.ParameterSet.default() for _ in range(m.CHANNELS)]
        self.pending = [None] * m.CHANNELS

    def end(self):
        for channel in range(m.CHANNELS):
            self.ops[channel].append(("end",))
        self.control.append((C_END,))

    # RANDOM SETS
    def random_set(self, layers=3):
        while True:
            segments = [self.rng.choice(range(layers)) if self.rng.random() > 0.15 else m.UNUSED
                        for _ in range(m.SEGMENTS)]
            if any(code != m.UNUSED for code in segments):
                break
        modulation = [self.rng.randrange(4) for _ in range(3)]
        rate = [self.rng.randrange(8) for _ in range(3)]
        return segments, modulation, rate

    # OUTPUT
    def build(self):
        streams, errors, block = m.run(self.ops)
        self.streams = streams
        self.errors = errors
        self.held = sum(block.held_pairs(stream) for stream in range(m.STREAMS))
        self.check_switches()
        beat_words, pair_words = self.encode()
        return beat_words, pair_words

    def check_switches(self):
        counted = sum(1 for ops in self.ops for op in ops if op[0] == "beat" and op[1].flags.switch)
        planned = sum(1 for op in self.control if op[0] == C_RESET_SWEEP)
        if planned and counted < planned:
            raise m.ModelError("fewer switches than sweep points")

    def drain_extra(self):
        """Idle cycles after each drain point for drained (unassigned) pairs to leave."""
        extra = {}
        for stream in range(m.STREAMS):
            count = 0
            for item in self.streams[stream]:
                if item[0] == "pair" and item[1].decoder is None:
                    count += 1
                elif item[0] == "mark":
                    extra[item[1]] = max(extra.get(item[1], 0), count)
                    count = 0
                elif item[0] == "epoch":
                    count = 0
        return {mark: (count + 24 if count else 0) for mark, count in extra.items()}

    def encode(self):
        extra = self.drain_extra()
        lists = [[self.encode_op(op, extra) for op in self.ops[channel]] for channel in range(m.CHANNELS)]

        # Channels that end alike share their tail, so one copy is stored.
        shared = 0
        while (shared < min(len(l) for l in lists)
               and len({l[len(l) - 1 - shared] for l in lists}) == 1):
            shared += 1
        words = [0] * HEADER_WORDS
        channel_start = []
        if shared > 64:
            tail_start = HEADER_WORDS + sum(len(l) - shared + 1 for l in lists)
            for l in lists:
                channel_start.append(len(words))
                words.extend(l[:len(l) - shared])
                words.append((OP_JUMP << 40) | tail_start)
            words.extend(lists[0][len(lists[0]) - shared:])
        else:
            for l in lists:
                channel_start.append(len(words))
                words.extend(l)
        control_start = len(words)
        words.extend(self.encode_control(op) for op in self.control)

        pairs = []
        pair_starts = {}
        stream_start = []
        defaults = m.Block.default_table()
        for stream in range(m.STREAMS):
            encoded = tuple(self.encode_stream(self.streams[stream], defaults[stream]))
            if encoded not in pair_starts:
                pair_starts[encoded] = len(pairs)
                pairs.extend(encoded)
            stream_start.append(pair_starts[encoded])
        words[0] = 0x4C444D00002
        words[1:5] = channel_start
        words[5] = control_start
        words[6:18] = stream_start
        words[18] = self.watchdog_us * 1000
        words[19] = len(words)
        words[20] = len(pairs)
        if len(words) > BEAT_WORDS_MAX or len(pairs) > PAIR_WORDS_MAX:
            raise m.ModelError("%s does not fit the testbench arrays" % self.name)
        return words, pairs

    @staticmethod
    def encode_op(op, extra):
        kind = op[0]
        if kind == "beat":
            b = op[1]
            f = b.flags
            return ((OP_BEAT << 40) | (int(f.swap) << 39) | (int(f.packet_last) << 38)
                    | (int(f.discard) << 37) | (int(f.switch) << 36) | (b.cfg << 35) | (b.sof << 34)
                    | (b.seg << 30) | ((b.in_i & 1023) << 20) | ((b.in_q & 1023) << 10)
                    | (b.csi << 4) | min(b.gap, 15))
        if kind == "sync":
            return (OP_SYNC << 40) | op[1]
        if kind == "drain":
            return (OP_DRAIN << 40) | (extra.get(op[1], 0) << 16) | (op[1][1] & 0xFF)
        if kind == "nostall":
            return (OP_NOSTALL << 40) | op[1]
        if kind == "measure":
            return (OP_MEASURE << 40) | op[1]
        if kind == "epoch":
            return (OP_EPOCH << 40) | (op[1] & 0xFF)
        if kind == "idle":
            return (OP_IDLE << 40) | op[1]
        if kind == "end":
            return OP_END << 40
        if kind == "window":
            return (OP_WINDOW << 40) | (op[2] << 8) | op[1]
        raise ValueError(kind)

    @staticmethod
    def encode_control(op):
        kind = op[0]
        word = kind << 40
        if kind in (C_SYNC_WAIT, C_RELEASE, C_SYSCLK, C_WAIT_MODE):
            return word | op[1]
        if kind in (C_WAIT_PS, C_CHECK_STUCK, C_HOLD_SWITCH):
            return word | op[1]
        if kind == C_RESET:
            return word | (op[1] << 39) | op[2]
        if kind == C_ACKDELAY:
            return word | (op[1] << 16) | op[2]
        if kind == C_READY:
            return word | (op[3] << 16) | (op[2] << 8) | op[1]
        if kind == C_RESET_SWEEP:
            return word | (op[1] << 20) | (op[2] << 16) | op[3]
        if kind == C_RATE:
            return word | (op[2] << 4) | op[1]
        if kind == C_CLOCK:
            return word | (op[1] << 16) | (op[3] << 8) | op[2]
        if kind in (C_END, C_CAPTURE):
            return word
        raise ValueError(kind)

    @staticmethod
    def encode_stream(items, default):
        """Pair words: 0 sof erase[1:0] data[7:0], or 1 kind[2:0] argument[7:0].

        A route word gives the decoder of the pairs that follow. Every epoch
        starts from the default table, so a stream that keeps its default
        decoder carries no route word.
        """
        decoder = default
        words = []
        for item in items:
            if item[0] == "pair":
                p = item[1]
                if p.decoder != decoder:
                    decoder = p.decoder
                    words.append((1 << 11) | (W_ROUTE << 8) | (7 if decoder is None else decoder))
                words.append((p.sof << 10) | (p.erase << 8) | p.data)
            elif item[0] == "mark":
                words.append((1 << 11) | (W_MARK << 8) | (item[1][1] & 0xFF))
            else:
                decoder = default
                words.append((1 << 11) | (W_EPOCH << 8) | (item[1] & 0xFF))
        words.append((1 << 11) | (W_END << 8))
        return words

    def write(self, folder):
        beat_words, pair_words = self.build()
        note = "// generated by model/gen_cases.py --seed %d (case %s)\n" % (self.seed, self.name)
        with open(os.path.join(folder, "%s_beats.hex" % self.name), "w") as out:
            out.write(note)
            out.write("".join("%011x\n" % w for w in beat_words))
        with open(os.path.join(folder, "%s_pairs.hex" % self.name), "w") as out:
            out.write(note)
            out.write("".join("%03x\n" % w for w in pair_words))
        return len(beat_words), len(pair_words)

    def summary(self):
        pairs = [sum(1 for item in s if item[0] == "pair") for s in self.streams]
        seen = [sum(1 for item in s if item[0] == "pair" and item[1].decoder is not None) for s in self.streams]
        return pairs, seen


# CASES

def workload(seed):
    case = Case("workload", seed, watchdog_us=2500)
    case.packet(0, packet_rate_mode(True))
    case.sync([(C_WAIT_MODE, 1)])
    for number in range(3):
        for channel in range(m.CHANNELS):
            case.op(channel, "nostall", 1)
            if number == 1:
                case.op(channel, "measure", 1)
            case.symbol(channel)
            if number == 1:
                case.op(channel, "measure", 0)
            case.op(channel, "nostall", 0)
            case.drain(channel)
    case.end()
    return case


# The power run of partial reception: segment 0 alone on every channel, with the
# set and decoder table of reset. sys_clk stops once sys_clk_req is low, as the
# chip may stop its oscillator.
def partial(seed):
    case = Case("partial", seed, watchdog_us=2500)
    case.control.append((C_SYSCLK, SYSCLK_FOLLOW))
    for number in range(3):
        for channel in range(m.CHANNELS):
            case.op(channel, "nostall", 1)
            if number == 1:
                case.op(channel, "measure", 1)
            case.symbol(channel, segments=(0,))
            if number == 1:
                case.op(channel, "measure", 0)
            case.op(channel, "nostall", 0)
            case.drain(channel)
    case.end()
    return case


def extreme_set(layer=m.LAYER_B):
    modulation = [2 if code == layer else 0 for code in range(3)]
    rate = [4 if code == layer else 0 for code in range(3)]
    return packet_tmcc([layer] * m.SEGMENTS, modulation, rate)


# Layer A alone in segment 0 at 64QAM 7/8 beside layer B at 16QAM. The rule of
# the interface specification gives A floor(1536 / 54) = 28 words, room for
# 504 carriers against a peak of 431. Sized as if B had six lanes, A would get
# 19 words and room for 360, and the input would stall.
RING_SET = ([m.LAYER_A] + [m.LAYER_B] * 12, [2, 1, 0], [4, 2, 0])
RING_DECODERS = ((4, 0), (5, 1), (2, 7), (3, 7))

# The RTL first stalls on the 545th carrier of this set, the sof carrier
# counted. With the 64QAM slot offsets in place of the 16QAM ones, layer A
# stalls on its 535th.
TIGHT_SET = ([m.LAYER_A] + [m.LAYER_B] * 12, [1, 2, 0], [2, 0, 0])
TIGHT_CARRIERS = 538


def extreme(seed):
    # First the ring set, with A and B on decoders of their own, or B on none:
    # two segments leave a tail in both layers, then a whole symbol follows. A
    # reset clears the tails, and the rest of the case is drawn as if it came
    # first.
    case = Case("extreme", seed, watchdog_us=6000)
    start = case.rng.getstate()
    case.packet(0, packet_rate_mode(True))
    for channel in range(m.CHANNELS):
        case.packet(channel, packet_assign([(3 * channel + layer, RING_DECODERS[channel][layer]) for layer in (0, 1)]))
    case.sync([(C_WAIT_MODE, 1)])
    for number in range(2):
        case.sync([(C_RATE, 3 * c + layer, RING_DECODERS[c][layer]) for c in range(m.CHANNELS)
                   for layer in (0, 1) if RING_DECODERS[c][layer] < 6])
        state = case.rng.getstate()
        for channel in range(m.CHANNELS):
            case.rng.setstate(state)
            if number == 0:
                case.packet(channel, packet_tmcc(*RING_SET))
                case.carrier(channel, 0, sof=1)
                case.symbol(channel, segments=(0, 1), skip_first=True)
            else:
                case.op(channel, "nostall", 1)
                case.symbol(channel)
                case.op(channel, "nostall", 0)
            case.drain(channel)

    # Layer A alone in segment 0 at 16QAM 3/4 beside layer B at 64QAM: A gets
    # floor(1536 / 76) = 20 words a lane, and segment 0 back to back fills
    # them. The check stops a few carriers short of the first stall, so that
    # rings that fill a word early stall inside it.
    case.sync()
    state = case.rng.getstate()
    for channel in range(m.CHANNELS):
        case.rng.setstate(state)
        case.packet(channel, packet_tmcc(*TIGHT_SET))
        case.carrier(channel, 0, sof=1)
        case.op(channel, "nostall", 1)
        for _ in range(TIGHT_CARRIERS):
            case.carrier(channel, 0)
        case.op(channel, "nostall", 0)
        case.drain(channel)
    case.sync()
    case.reset(lossy=False)
    case.rng.setstate(start)

    # Every layer of every channel holds the extreme set in turn, each for two
    # symbols so that the second starts with the first one's tail. Each
    # channel's streams go to its own decoder.
    case.packet(0, packet_rate_mode(True))
    for channel in range(m.CHANNELS):
        case.packet(channel, packet_assign([(3 * channel + layer, channel) for layer in (0, 2)]))
    case.sync([(C_WAIT_MODE, 1)])
    for turn in range(3):
        layers = [(channel + turn) % 3 for channel in range(m.CHANNELS)]
        for number in range(2):
            case.sync([(C_RATE, 3 * c + layers[c], c) for c in range(m.CHANNELS)])
            state = case.rng.getstate()
            for channel in range(m.CHANNELS):
                case.rng.setstate(state)
                if number == 0:
                    case.packet(channel, extreme_set(layers[channel]))
                    case.carrier(channel, 0, sof=1)
                case.op(channel, "nostall", 1)
                case.symbol(channel, skip_first=(number == 0))
                case.op(channel, "nostall", 0)
                case.drain(channel)

    # Layer B once more, with 120 carriers between the swap and the symbol.
    # They are held as the tail that the symbol starts with, so the lanes'
    # word boundaries fall 8 carriers away from those of the turns above. The
    # symbol must enter without a stall at every word phase, while the margin
    # of each lane ring depends on the phase.
    state = case.rng.getstate()
    for channel in range(m.CHANNELS):
        case.rng.setstate(state)
        case.packet(channel, extreme_set(m.LAYER_B))
        case.carrier(channel, 0, sof=1)
        for index in range(1, m.CARRIER_DELAY):
            case.carrier(channel, index % m.SEGMENTS)
        case.drain(channel)
    case.sync([(C_RATE, 3 * c + m.LAYER_B, c) for c in range(m.CHANNELS)])
    state = case.rng.getstate()
    for channel in range(m.CHANNELS):
        case.rng.setstate(state)
        case.op(channel, "nostall", 1)
        case.symbol(channel)
        case.op(channel, "nostall", 0)
        case.drain(channel)
    case.end()
    return case


def skid(seed):
    case = Case("skid", seed, watchdog_us=1500)
    active = (0, 3)
    case.packet(0, packet_rate_mode(True))
    case.sync([(C_WAIT_MODE, 1)])
    case.sync([(C_RATE, 3 * c + 1, c) for c in active])
    for channel in active:
        case.packet(channel, extreme_set())
        case.carrier(channel, 0, sof=1)
        case.op(channel, "nostall", 1)
        for index in range(1199):
            case.carrier(channel, index % m.SEGMENTS)
        case.op(channel, "nostall", 0)
        case.drain(channel)
    case.sync([(C_READY, READY_RANDOM_SOME, 128, 0b001001)])
    for channel in active:
        for index in range(700):
            case.carrier(channel, index % m.SEGMENTS, gap=case.rng.choice((0, 0, 0, 1, 3)))
        case.packet(channel, packet_tmcc([m.LAYER_A] * 2 + [m.LAYER_B] * 11, [1, 1, 0], [1, 3, 0]))
        case.carrier(channel, 0, sof=1)
        case.frame(channel, 400, gap_choices=(0, 0, 1), sof=False)
        case.drain(channel)
    case.sync([(C_READY, READY_ALL, 0, 0)])

    # Layer B at QPSK 1/2 makes one pair of each carrier, so lane 0 is read
    # in every cycle. Close behind its write side, its read slot steps from
    # the read word into the assembly word at full rate.
    for channel in range(m.CHANNELS):
        case.packet(channel, packet_tmcc([m.LAYER_B] * m.SEGMENTS, [0, 0, 0], [0, 0, 0]))
        case.carrier(channel, 0, sof=1)
        for index in range(1, 300):
            case.carrier(channel, index % m.SEGMENTS)
        case.drain(channel)
    case.sync()

    # Layer A alone in segment 0 at 64QAM gets floor(1536 / 78) = 19 words a
    # lane. Its decoders are held while it takes 400 carriers, so its rings
    # fill and the input stalls, and every pair must still come out as sent.
    for channel in range(m.CHANNELS):
        case.packet(channel, packet_tmcc([m.LAYER_A] + [m.LAYER_B] * 12, [2, 2, 0], [0, 0, 0]))
    case.sync([(C_READY, READY_HOLD, 0, 0b110000)])
    case.control.extend([(C_WAIT_PS, 10_000_000), (C_READY, READY_ALL, 0, 0)])
    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
        for _ in range(399):
            case.carrier(channel, 0)
        case.drain(channel)
    case.sync()
    case.end()
    return case


def reconfig(seed):
    case = Case("reconfig", seed, watchdog_us=3000)
    rng = case.rng
    case.packet(0, packet_rate_mode(True))
    case.sync([(C_WAIT_MODE, 1)])

    def misc_carrier(channel):
        case.carrier(channel, rng.choice([s for s in range(m.SEGMENTS)
                                          if case.sets[channel].segments[s] != m.UNUSED] or [0]))

    def packet_then_carrier(channel, data, between=None):
        case.packet(channel, data, between=between)
        misc_carrier(channel)

    # First change of every channel: the plan's example, B from 12 segments
    # 64QAM 3/4 to 6 segments 16QAM 1/2, with the packet right before sof.
    for channel in range(m.CHANNELS):
        case.frame(channel, 700 + 37 * channel)
        case.packet(channel, packet_tmcc([m.LAYER_A] + [m.LAYER_B] * 6 + [m.LAYER_C] * 6,
                                         [1, 1, 2], [2, 0, 3]))
        case.carrier(channel, 3, sof=1)
        case.frame(channel, 300 + 50 * channel, sof=False)

    for round_number in range(4):
        for channel in range(m.CHANNELS):
            segments, modulation, rate = case.random_set()
            if round_number == 1:
                first = case.random_set()
                case.packet(channel, packet_tmcc(*first))
                case.frame(channel, rng.randrange(20, 200), gap_choices=(0, 1), sof=False)
            if round_number == 2:
                case.packet(channel, packet_tmcc(segments, modulation, rate), between=misc_carrier)
            else:
                case.packet(channel, packet_tmcc(segments, modulation, rate))
            case.carrier(channel, rng.randrange(m.SEGMENTS) if round_number == 3 else
                         next(s for s in range(m.SEGMENTS) if segments[s] != m.UNUSED), sof=1)
            case.frame(channel, rng.randrange(150, 450), gap_choices=(0, 0, 1, 2), bad_segments=0.02, sof=False)
            # Every packet type mid-stream, each followed at once by a carrier.
            packet_then_carrier(channel, packet_scale(rng.choice((0, 40, 128, 255, rng.randrange(256)))))
            case.frame(channel, rng.randrange(20, 80), sof=False)
            packet_then_carrier(channel, packet_rate_mode(True))
            case.frame(channel, rng.randrange(20, 80), sof=False)
            case.drain(channel)
            own = [3 * channel + layer for layer in range(3)]
            entries = [(stream, rng.choice((channel, 4, 5, 6, 7, rng.randrange(6)))) for stream in own]
            if round_number == 1:
                entries.append((12 + rng.randrange(4), rng.randrange(6)))
            packet_then_carrier(channel, packet_assign(entries))
            case.frame(channel, rng.randrange(20, 80), sof=False)
            odd = [[0x00], [0x70 | 2, 1, 2], [0xF3, 9, 9, 9], [0x16] + [0] * 6, [0x22, 5, 6],
                   [0x30], [0x32, 1, 1], [0x10], [0x40]]
            packet_then_carrier(channel, odd[(round_number * 4 + channel) % len(odd)])
            packet_then_carrier(channel, odd[(round_number * 4 + channel + 5) % len(odd)],
                                between=misc_carrier)
            case.frame(channel, rng.randrange(50, 200), gap_choices=(0, 1), bad_segments=0.02, sof=False)

    # Clock switches sent mid-stream by single channels, each followed by a carrier.
    case.sync()
    case.packet(1, packet_rate_mode(False))
    misc_carrier(1)
    for channel in range(m.CHANNELS):
        case.frame(channel, 120, gap_choices=(0, 1), sof=False)
    case.sync()
    case.packet(2, packet_rate_mode(True))
    misc_carrier(2)
    for channel in range(m.CHANNELS):
        case.frame(channel, 120, gap_choices=(0, 1), sof=False)
        case.packet(channel, packet_tmcc(*case.random_set()))
        case.carrier(channel, 0, sof=1)
        case.frame(channel, 200, sof=False)

    # Layer B frames far shorter than a word, each ended by a new set. Under
    # flush the second soft bit of a pair is complete while its lane's last
    # word is still being padded and stored, so the pair must wait for it.
    for length, modulation, rate in SHORT_FRAMES:
        case.packet(1, packet_tmcc([m.LAYER_A] + [m.LAYER_B] * 12, [0, modulation, 0], [0, rate, 0]))
        case.carrier(1, 1 + rng.randrange(12), sof=1)
        for _ in range(length - 1):
            case.carrier(1, 1 + rng.randrange(12))
    case.packet(1, packet_tmcc(*case.random_set()))
    case.carrier(1, 0, sof=1)
    case.frame(1, 100, sof=False)

    # Layer B of channel 0 at 16QAM 2/3 keeps pace with its carriers, which
    # carry frequent sof marks. A pair whose second soft bit is lane 0 of a
    # marked carrier still in the window must leave the sof queue alone.
    case.packet(0, packet_tmcc([m.LAYER_A] + [m.LAYER_B] * 12, [0, 1, 0], [0, 1, 0]))
    case.carrier(0, 1, sof=1)
    case.frame(0, 1000, gap_choices=(2,), sof=False, sof_rate=0.05)
    case.drain_all()
    packets_beside_open_packets(case)
    case.end()
    return case


# A channel's packet and carriers must not wait for another channel's open
# packet. Each window must be taken within its beat count plus this margin,
# which covers the barrier after the last byte.
WINDOW_MARGIN = 64
OPEN_PACKET_DELAY = 20


def packets_beside_open_packets(case):
    rng = case.rng

    def window(channel, data, carriers_after, between=0):
        beats = len(data) + carriers_after + between * (len(data) - 1)
        case.op(channel, "idle", OPEN_PACKET_DELAY)
        case.op(channel, "window", 1, beats + WINDOW_MARGIN)
        case.packet(channel, data, between=lambda c: carriers(c, between))
        if carriers_after:
            case.op(channel, "nostall", 1)
            carriers(channel, carriers_after)
            case.op(channel, "nostall", 0)
        case.op(channel, "window", 0, 0)

    def carriers(channel, count):
        for _ in range(count):
            case.carrier(channel, rng.randrange(m.SEGMENTS))

    # Every channel puts all segments in layer B at QPSK 1/2, one pair per
    # carrier, with B on its own decoder and A and C on none, so that no
    # channel's carriers can stall for room.
    for channel in range(m.CHANNELS):
        case.packet(channel, packet_assign([(3 * channel + layer, channel if layer == m.LAYER_B else 7)
                                            for layer in range(3)]))
        case.packet(channel, packet_tmcc([m.LAYER_B] * m.SEGMENTS, [0, 0, 0], [0, 0, 0]))
        case.carrier(channel, 0, sof=1)
    case.drain_all()

    # Channel 1 leaves a scaling packet open over 20,000 carriers while
    # channel 0 sends a whole one and 2,000 carriers behind it.
    case.packet(1, packet_scale(200), between=lambda c: carriers(c, 20000))
    window(0, packet_scale(96), carriers_after=2000)
    case.drain_all()

    # Channel 3 leaves a scaling packet open over 3,000 carriers while
    # channel 0 sends a TMCC packet with 100 carriers before every payload
    # byte, and one carrier after it.
    case.packet(3, packet_scale(160), between=lambda c: carriers(c, 3000))
    window(0, packet_tmcc([m.LAYER_B] * m.SEGMENTS, [0, 0, 0], [0, 0, 0]), carriers_after=1, between=100)
    case.drain_all()


# carriers, modulation and rate code of layer B
SHORT_FRAMES = ((1, 0, 0), (3, 0, 0), (9, 0, 0), (6, 1, 0), (14, 1, 1), (4, 2, 0), (11, 2, 2), (21, 0, 3))


def traffic(seed):
    case = Case("traffic", seed, watchdog_us=6000)
    rng = case.rng

    # Contention from the start: ch0's three layers share decoder 0, C of ch1
    # joins B of ch1, C of ch3 joins the A streams of ch2 and ch3.
    case.packet(0, packet_assign([(0, 0), (1, 0), (2, 0), (5, 1), (11, 5), (8, 7)]))
    case.sync([(C_READY, READY_RANDOM, 150, 0)])

    def frames(channel, count, full):
        for _ in range(count):
            segments, modulation, rate = case.random_set()
            if not full:
                modulation = [rng.choice((0, 0, 1)) for _ in range(3)]
                rate = [rng.choice((1, 2, 3, 4, 5)) for _ in range(3)]
            case.packet(channel, packet_tmcc(segments, modulation, rate))
            case.carrier(channel, rng.randrange(16), sof=1)
            case.frame(channel, rng.randrange(150, 400), gap_choices=(0, 0, 0, 1, 2, 5),
                       bad_segments=0.03, sof=False)

    # Partial reception on smp_clk, with carriers before the first sof.
    for channel in range(m.CHANNELS):
        case.frame(channel, 60 + 20 * channel, sof=False)
        frames(channel, 3, full=False)
    case.drain_all()
    case.packet(2, packet_assign([(8, 2), (6, 2)]))
    case.packet(1, packet_assign([(3, 7), (5, 3)]))
    case.sync([(C_WAIT_PS, 2_000_000), (C_READY, READY_HOLD, 0, 0b000010)])
    for channel in range(m.CHANNELS):
        frames(channel, 2, full=False)
    case.control.extend([(C_WAIT_PS, 40_000_000), (C_READY, READY_RANDOM, 170, 0)])
    case.drain_all()

    # Full-seg
    case.packet(3, packet_rate_mode(True))
    case.sync()
    for channel in range(m.CHANNELS):
        frames(channel, 3, full=True)
    case.drain(0)
    case.packet(0, packet_assign([(0, 4), (1, 0), (2, 7)]))
    case.frame(0, 300, sof=False)
    case.carrier(0, 0, sof=1)
    case.frame(0, 300, sof=False)

    # Frames much shorter than the deinterleave delay: a layer holds a dozen
    # marked carriers that it has not emitted yet.
    for index in range(360):
        case.carrier(2, rng.choice((0, 1, 1, 1)), sof=int(index % 10 == 0))
    case.drain_all([(C_READY, READY_ALL, 0, 0)])
    case.end()
    return case


def clock(seed):
    case = Case("clock", seed, watchdog_us=5000)
    rng = case.rng
    case.control.append((C_SYSCLK, SYSCLK_FOLLOW))
    case.control.append((C_READY, READY_RANDOM, 180, 0))

    def traffic_on(channels, count):
        for channel in channels:
            case.frame(channel, count, gap_choices=(0, 0, 1), sof=False, sof_rate=0.0)

    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
    traffic_on(range(m.CHANNELS), 200)

    # Switches in mid-traffic, with the neighbours switching a few cycles later.
    case.packet(1, packet_rate_mode(True))
    traffic_on(range(m.CHANNELS), 400)
    case.sync()
    traffic_on(range(m.CHANNELS), 150)
    case.packet(2, packet_rate_mode(False))
    traffic_on(range(m.CHANNELS), 300)
    case.sync([(C_ACKDELAY, 0b11, 400)])

    # Late acknowledge from both neighbours, then from the equalizer alone.
    traffic_on(range(m.CHANNELS), 100)
    case.packet(3, packet_rate_mode(True))
    traffic_on(range(m.CHANNELS), 300)
    case.sync([(C_ACKDELAY, 0b10, 3), (C_ACKDELAY, 0b01, 250)])
    traffic_on(range(m.CHANNELS), 100)
    case.packet(0, packet_rate_mode(False))
    traffic_on(range(m.CHANNELS), 200)
    case.drain_all([(C_ACKDELAY, 0b11, 3), (C_READY, READY_ALL, 0, 0)])

    # Switch to full with sys_clk stopped: the block must wait, idle, on smp_clk.
    case.control.append((C_SYSCLK, SYSCLK_STOP_LOW))
    case.packet(0, packet_rate_mode(True))
    case.frame(1, 20, sof=False)
    case.frame(2, 2000, sof=False)
    case.reset(lossy=True, before=[(C_RESET_SWEEP, case.switches, 1, 0), (C_CHECK_STUCK, 4_000_000)])

    # Partial reception after a reset with sys_clk stopped low.
    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
    traffic_on(range(m.CHANNELS), 250)
    case.drain_all([(C_SYSCLK, SYSCLK_STOP_HIGH), (C_WAIT_PS, 300_000)])
    case.reset(lossy=False)

    # Partial reception after a reset with sys_clk stopped high.
    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
    traffic_on(range(m.CHANNELS), 250)
    case.drain_all([(C_WAIT_PS, 100_000)])
    case.reset(lossy=False)
    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
    traffic_on(range(m.CHANNELS), 250)
    case.drain_all([(C_SYSCLK, SYSCLK_FOLLOW)])

    # A recovered block still switches.
    case.packet(2, packet_rate_mode(True))
    traffic_on(range(m.CHANNELS), 300)
    case.drain_all()

    # sys_clk stops in full-seg mid-traffic and a reset follows. The block
    # must leave reset on smp_clk alone.
    traffic_on(range(m.CHANNELS), 600)
    case.reset(lossy=True, before=[(C_WAIT_PS, 2_500_000), (C_SYSCLK, SYSCLK_STOP_HIGH), (C_WAIT_PS, 400_000)])

    # Both neighbours stay on the stopped sys_clk, so the ports stay closed
    # until the chip runs sys_clk again and the neighbours return.
    case.control.extend([(C_WAIT_PS, 2_000_000), (C_SYSCLK, SYSCLK_FOLLOW)])
    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
    traffic_on(range(m.CHANNELS), 250)
    case.drain_all()
    case.end()
    return case


def resets(seed):
    case = Case("resets", seed, watchdog_us=8000)
    rng = case.rng

    # One channel at a time shows that the block works again after a reset.
    def recovery(index=0):
        channel = index % m.CHANNELS
        case.carrier(channel, 0, sof=1)
        for number in range(129):
            case.carrier(channel, 1 if number % 16 == 5 else 0)

    # Reset alone, with nothing in flight.
    case.reset(lossy=False, before=[(C_WAIT_PS, 500_000)])

    # Mid-traffic reset in partial reception.
    for channel in range(m.CHANNELS):
        case.frame(channel, 600, gap_choices=(0, 0, 1))
    case.reset(lossy=True, before=[(C_WAIT_PS, 9_000_000 + rng.randrange(2_000_000))])

    # Mid-traffic reset in full-seg.
    case.packet(0, packet_rate_mode(True))
    case.sync([(C_WAIT_MODE, 1)])
    for channel in range(m.CHANNELS):
        case.frame(channel, 1200)
    case.reset(lossy=True, before=[(C_WAIT_PS, 6_000_000 + rng.randrange(1_000_000))])

    # The neighbours are still on sys_clk after that reset, and a switch to
    # full-seg is asked for in the first beat. It must not finish before
    # they have followed nbr_clk_sel to smp_clk and back.
    case.packet(0, packet_rate_mode(True))
    for channel in range(m.CHANNELS):
        case.frame(channel, 300)
    case.sync([(C_WAIT_MODE, 1)])
    for channel in range(m.CHANNELS):
        case.frame(channel, 1200)
    case.reset(lossy=True, before=[(C_WAIT_PS, 6_000_000 + rng.randrange(1_000_000))])

    # One full switch each way, which the sweeps take as the length of the crossing.
    for channel in range(m.CHANNELS):
        recovery(channel)
    case.drain_all()
    case.packet(0, packet_rate_mode(True))
    case.sync([(C_WAIT_MODE, 1)])
    case.packet(0, packet_rate_mode(False))
    case.sync([(C_WAIT_MODE, 0)])

    # Reset started in each part of a switch to full-seg, about one sys_clk
    # cycle apart, then in each part of a switch to partial reception.
    points = 128
    for index in range(points):
        case.packet(0, packet_rate_mode(True))
        fraction = int((index + rng.random()) * 65536 / points) & 0xFFFF
        case.reset(lossy=True, before=[(C_RESET_SWEEP, case.switches, 1, fraction)])
        recovery(index)
        case.drain_all()

    points = 80
    for index in range(points):
        case.packet(0, packet_rate_mode(True))
        case.packet(0, packet_rate_mode(False))
        fraction = int((index + rng.random()) * 65536 / points) & 0xFFFF
        case.reset(lossy=True, before=[(C_RESET_SWEEP, case.switches, 0, fraction)])
        recovery(index + 1)
        case.drain_all()

    case.end()
    return case


def capture(seed):
    case = Case("capture", seed, watchdog_us=4000)
    rng = case.rng
    case.control.append((C_CAPTURE,))
    case.control.append((C_READY, READY_RANDOM, 200, 0))

    # Partial reception at scan_clk, every packet type and swaps. The
    # rate-mode packet asks for the current mode.
    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
        case.frame(channel, 150, gap_choices=(0, 0, 1), sof=False)
        for _ in range(2):
            case.packet(channel, packet_tmcc(*case.random_set()))
            case.carrier(channel, rng.randrange(m.SEGMENTS), sof=1)
            case.frame(channel, rng.randrange(150, 300), gap_choices=(0, 0, 1, 2), bad_segments=0.02, sof=False)
        case.packet(channel, packet_scale(rng.randrange(256)))
        case.frame(channel, 60, sof=False)
        case.packet(channel, packet_rate_mode(False))
        case.frame(channel, 60, sof=False)
    case.drain_all()
    for channel in range(m.CHANNELS):
        case.packet(channel, packet_assign([(3 * channel + 2, channel)]))
        case.carrier(channel, 0, sof=1)
        case.frame(channel, 300, gap_choices=(0, 0, 1), sof=False)
    case.drain_all()

    # Mid-traffic reset with scan_clk running.
    for channel in range(m.CHANNELS):
        case.frame(channel, 600, gap_choices=(0, 0, 1))
    case.reset(lossy=True, before=[(C_WAIT_PS, 8_000_000 + rng.randrange(4_000_000))])

    # Reset on the credit pulses of busy streams. The skid FIFOs fill while
    # every decoder is held, then every stream leaves at one pair a cycle and
    # scan_clk is held low after the third pair of stream 9. Channels 1 and 2
    # send layer B alone, so that streams 0 and 9 have a decoder each.
    def fill():
        for channel in range(m.CHANNELS):
            case.carrier(channel, 0 if channel in (0, 3) else 1, sof=1)
            for index in range(400):
                a_carrier = channel in (0, 3) and index % 2 == 0
                case.carrier(channel, 0 if a_carrier else 1 + rng.randrange(12))
        case.sync([(C_WAIT_PS, 4_000_000), (C_READY, READY_ALL, 0, 0)])

    case.control.append((C_READY, READY_HOLD, 0, 0b111111))
    fill()
    case.reset(lossy=True, before=[(C_CLOCK, 0, 9, 3)])
    case.control.append((C_CLOCK, 1, 0, 0))

    # A stream given an extra credit by that reset overflows its FIFO here.
    case.control.append((C_READY, READY_HOLD, 0, 0b111111))
    fill()
    case.drain_all()

    # A switch to full-seg raises quiesce, and scan_clk stops in it. The
    # reset comes and goes with scan_clk low, so the first edge after it must
    # find every register at its reset value.
    case.packet(0, packet_rate_mode(True))
    case.reset(lossy=True, before=[(C_HOLD_SWITCH, 14)])
    case.control.append((C_CLOCK, 1, 0, 0))
    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
        case.frame(channel, 200, gap_choices=(0, 0, 1), sof=False)
    case.drain_all()

    # Both trunks carry scan_clk, so a switch to full-seg finds its sys_clk
    # running and completes, and one back to partial reception follows.
    case.packet(0, packet_rate_mode(True))
    case.sync([(C_WAIT_MODE, 1)])
    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
        case.frame(channel, 200, gap_choices=(0, 0, 1), sof=False)
    case.drain_all()
    case.packet(0, packet_rate_mode(False))
    case.sync([(C_WAIT_MODE, 0)])
    for channel in range(m.CHANNELS):
        case.carrier(channel, 0, sof=1)
        case.frame(channel, 200, gap_choices=(0, 0, 1), sof=False)
    case.drain_all()

    # Reset on the swap pulse. Each point starts from an empty buffer, so the
    # swap follows its sof within a few cycles, and scan_clk stops one cycle
    # later at each point. A swap pulse that outlived the reset would swap in
    # the reset's pending set at the first edge, which layer B's carriers after
    # the reset show.
    for delay in range(SWAP_HOLD_POINTS):
        case.reset(lossy=True)
        case.packet(0, packet_tmcc(*SWAP_HOLD_SET))
        case.carrier(0, 0, sof=1)
        case.reset(lossy=True, before=[(C_HOLD_SWITCH, HOLD_AFTER_SWAP | delay)])
        case.control.append((C_CLOCK, 1, 0, 0))
        case.carrier(0, 1, sof=1)
        for _ in range(129):
            case.carrier(0, 1 + rng.randrange(12))
        case.drain_all()
    case.end()
    return case


SWAP_HOLD_POINTS = 12
SWAP_HOLD_SET = ([m.LAYER_A] * 4 + [m.LAYER_B] * 9, [1, 1, 0], [0, 2, 0])


# Every split of the 13 segments into two or three layers in segment order, as
# counts of segments in layers A, B and C.
SPLITS_78 = [(a, b, 13 - a - b) for a in range(1, 13) for b in range(1, 14 - a)]


def stall_78(seed, name, splits):
    # Split i of the list runs on channel i, all layers at 64QAM 7/8, and every
    # stream in use gets a decoder of its own. The sorter marks the next
    # carrier of every layer after a sof, so each new entry applies from its
    # stream's first pair.
    case = Case(name, seed, watchdog_us=2500)
    entries = []
    decoder = 0
    for channel, split in enumerate(splits):
        for layer in range(3):
            if split[layer]:
                entries.append((3 * channel + layer, decoder))
                decoder += 1
            else:
                entries.append((3 * channel + layer, 7))
    if decoder > m.DECODERS:
        raise m.ModelError("%s has more streams than decoders" % name)

    case.packet(0, packet_rate_mode(True))
    case.sync([(C_WAIT_MODE, 1)])
    case.packet(0, packet_assign(entries))
    case.sync()
    for channel, split in enumerate(splits):
        segments = [layer for layer in range(3) for _ in range(split[layer])]
        case.packet(channel, packet_tmcc(segments, [2, 2, 2], [4, 4, 4]))

    # Three symbols with the layers drained to their tails in between. The
    # third is measured: its cycles from the first carrier taken to the last,
    # less its 4,992 carriers, are the cycles with in_ready low.
    for number in range(3):
        for channel, split in enumerate(splits):
            if number == 2:
                case.op(channel, "measure", 1)
            case.symbol(channel)
            if number == 2:
                case.op(channel, "measure", 0)
        case.drain_all()
    case.end()
    return case


# Gray map of ARIB STD-B31, which takes the 16QAM and 64QAM mapping of ETSI EN
# 300 744: bits b0, b2, b4 of an I amplitude, or b1, b3, b5 of a Q amplitude
GRAY = {
    m.QAM16: {192: (0, 0), 64: (0, 1), -64: (1, 1), -192: (1, 0)},
    m.QAM64: {448: (0, 0, 0), 320: (0, 0, 1), 192: (0, 1, 1), 64: (0, 1, 0),
              -64: (1, 1, 0), -192: (1, 1, 1), -320: (1, 0, 1), -448: (1, 0, 0)},
}

# Slot of each lane's first value in its first word (ldm_lane_geometry.sv)
SLOT_OFFSETS = {m.QPSK: (7, 0), m.QAM16: (12, 8, 4, 0), m.QAM64: (10, 8, 6, 4, 2, 0)}

POINT_LAYERS = (m.LAYER_A, m.LAYER_C, m.LAYER_B, m.LAYER_A)
POINT_SCALES = ((128, 16), (255, 32), (96, 3), (200, 8))
POINT_CSI = (63, 37, 16, 4, 1, 0)

# Every stream has a decoder of its own or none, so that no layer leaves at
# less than one pair a cycle. Channel 3 keeps the table of reset.
SWAP_DECODERS = ((3, 7), (4, 7), (5, 1), (6, 7))

RESET_SET = ([m.LAYER_A] + [m.LAYER_B] * 12, [0, 2, 0], [1, 2, 0])
HANG_ROUNDS = ((m.LAYER_C, 89), (m.LAYER_C, 89), (m.LAYER_B, 89), (m.LAYER_C, 90)) * 10


def point_carriers(modulation):
    """Every point with every CSI, led by 120 carriers of the same cycle, since
    the deinterleaver drops lane 0 of the first 120."""
    levels = sorted(GRAY[modulation])
    points = [(in_i, in_q, csi) for csi in POINT_CSI for in_i in levels for in_q in levels]
    return [points[(index - m.CARRIER_DELAY) % len(points)]
            for index in range(m.CARRIER_DELAY + len(points))]


def check_gray(case, rounds):
    """Holds the expected pairs of the point rounds to the Gray map. Every
    point lies at least 64 from a decision boundary, so a soft bit may be 0
    only where csi x scale is 512 or less."""
    for stream, plan in rounds.items():
        pairs = [item[1] for item in case.streams[stream] if item[0] == "pair"]
        start = 0
        for modulation, scale, carriers in plan:
            lanes = m.LANES[modulation]
            count = len(carriers) * lanes // 2
            if start + count > len(pairs):
                raise AssertionError("stream %d ends inside its point rounds" % stream)
            for index, pair in enumerate(pairs[start:start + count]):
                for half, value in enumerate((pair.x, pair.y)):
                    carrier, lane = divmod(2 * index + half, lanes)
                    source = carrier + m.LANE_DELAYS[modulation][lane]
                    erased = (pair.erase >> half) & 1
                    if source >= len(carriers):
                        if not erased or value:
                            raise AssertionError("stream %d pair %d: lane %d not erased" % (stream, start + index, lane))
                        continue
                    in_i, in_q, csi = carriers[source]
                    bit = GRAY[modulation][in_q if lane % 2 else in_i][lane // 2]
                    sign = 1 if value > 0 else -1 if value < 0 else 0
                    wanted = 1 - 2 * bit
                    if erased or sign == -wanted or (sign == 0 and csi * scale > 512):
                        raise AssertionError("stream %d pair %d: b%d of (%d, %d) csi %d scale %d is %d"
                                             % (stream, start + index, lane, in_i, in_q, csi, scale, value))
            start += count


class PointCase(Case):
    def build(self):
        words = super().build()
        check_gray(self, self.point_rounds)
        return words


def boundary_counts(modulation):
    """Carrier counts at which a lane is empty or its last word is exactly
    full, and one and two carriers past each, for the first two words."""
    counts = set()
    for delay, offset in zip(m.LANE_DELAYS[modulation], SLOT_OFFSETS[modulation]):
        edges = [delay] + [delay - offset + 16 * (word + 1) for word in range(2)]
        if delay == m.CARRIER_DELAY:
            edges = edges[:2]
        counts.update(edge + extra for edge in edges for extra in range(3) if edge + extra > 0)
    return sorted(counts)


def swaps(seed):
    case = PointCase("swaps", seed, watchdog_us=1500)
    rng = case.rng
    case.point_rounds = {}
    case.packet(0, packet_rate_mode(True))
    for channel in (1, 2):
        case.packet(channel, packet_assign([entry for entry in SWAP_DECODERS if entry[0] // 3 == channel]))
    case.sync([(C_WAIT_MODE, 1)])

    # Constellation points at rate 1/2
    for channel in range(m.CHANNELS):
        layer = POINT_LAYERS[channel]
        plan = case.point_rounds.setdefault(3 * channel + layer, [])
        for scale in POINT_SCALES[channel]:
            for modulation in (m.QAM16, m.QAM64):
                case.packet(channel, packet_tmcc([layer] * m.SEGMENTS,
                                                 [modulation if code == layer else 0 for code in range(3)], [0, 0, 0]))
                case.packet(channel, packet_scale(scale))
                carriers = point_carriers(modulation)
                for index, (in_i, in_q, csi) in enumerate(carriers):
                    case.beat(channel, 0, int(index == 0), rng.randrange(m.SEGMENTS), in_i & 1023, in_q & 1023, csi)
                # The first beat above swaps the set in
                case.sets[channel], case.pending[channel] = case.pending[channel], None
                plan.append((modulation, scale, carriers))
        case.packet(channel, packet_scale(m.DEFAULT_SCALE))

    # Short frames at 16QAM 1/2 among other layers
    load = [0.0] * m.CHANNELS
    for layer, count in HANG_ROUNDS:
        others = [code for code in (m.LAYER_A, m.LAYER_B, m.LAYER_C) if code != layer]
        segments = [layer] + [rng.choice(others) for _ in range(m.SEGMENTS - 1)]
        modulation = [1 if code == layer else rng.randrange(4) for code in range(3)]
        rate = [0 if code == layer else rng.randrange(8) for code in range(3)]
        case.packet(3, packet_tmcc(segments, modulation, rate))
        case.carrier(3, 0, sof=1)
        share = rng.uniform(0.0, 0.7)
        for _ in range(count - 1):
            while rng.random() < share:
                case.carrier(3, 1 + rng.randrange(m.SEGMENTS - 1))
                load[3] += 1
            case.carrier(3, 0)
        load[3] += count * 3 + 30

    # Word boundaries of every modulation and rate
    # The three layers take the same set and count, so that their padded
    # words are finished in the same cycle and those of B and C wait for the
    # store port. Each frame goes to the least busy channel.
    values_per_pair = (2.0, 1.5, 4 / 3, 1.2, 8 / 7)
    for modulation in (m.QPSK, m.QAM16, m.QAM64):
        for rate in range(5):
            for count in boundary_counts(modulation):
                channel = min(range(m.CHANNELS), key=lambda c: load[c])
                load[channel] += count * (3 + m.LANES[modulation] / values_per_pair[rate]) + 30
                segments = [m.LAYER_A, m.LAYER_B, m.LAYER_C] + [rng.randrange(3) for _ in range(m.SEGMENTS - 3)]
                rng.shuffle(segments)
                case.packet(channel, packet_tmcc(segments, [modulation] * 3, [rate] * 3))
                order = [m.LAYER_A, m.LAYER_B, m.LAYER_C] * count
                rng.shuffle(order)
                for index, layer in enumerate(order):
                    seg = rng.choice([s for s in range(m.SEGMENTS) if segments[s] == layer])
                    case.carrier(channel, seg, sof=int(index == 0))

    # Flush of the last frames
    for channel in range(m.CHANNELS):
        case.packet(channel, packet_tmcc(*RESET_SET))
        case.carrier(channel, 1, sof=1)
    case.end()
    return case


CASES = {
    "workload": workload,
    "partial": partial,
    "extreme": extreme,
    "skid": skid,
    "reconfig": reconfig,
    "traffic": traffic,
    "clock": clock,
    "resets": resets,
    "capture": capture,
    "swaps": swaps,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of Passaic-LDM.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        case = CASES[name](args.seed)
        beats, pairs = case.write(args.out)
        total, seen = case.summary()
        print("%-9s beat words %6d  pair words %6d  pairs %6d  at decoders %6d  held at the end %5d  err %s"
              % (name, beats, pairs, sum(total), sum(seen), case.held,
                 "".join(str(int(e)) for e in case.errors[-1])))


if __name__ == "__main__":
    main()
