#!/usr/bin/env python3

import argparse
import collections
import sys

BANK_WORDS = 1536
SLOTS = 16
SEGMENT_CARRIERS = 384

# lanes, delays, first-word slot offsets and ring steps of ldm_lane_geometry
GEOMETRY = {
    0: (2, [120, 0], [7, 0], [0, 8]),
    1: (4, [120, 80, 40, 0], [12, 8, 4, 0], [0, 3, 5, 8]),
    2: (6, [120, 96, 72, 48, 24, 0], [10, 8, 6, 4, 2, 0], [0, 2, 3, 5, 6, 8]),
}

# values taken by each pair of the puncturing period, rates 1/2 to 7/8
PATTERN = {
    0: [2],
    1: [2, 1],
    2: [2, 1, 1],
    3: [2, 1, 1, 1, 1],
    4: [2, 1, 1, 1, 1, 1, 1],
}

# Cycles from a landing word becoming free to the grant of the next fetch
# (want, request register, grant), and from the grant to the data in the
# landing word (issue, macro, data).
GRANT_DELAY = 2
LAND_DELAY = 3


class Layer:
    def __init__(self, index, nseg, modulation, rate):
        self.index = index
        self.nseg = nseg
        self.lanes, self.delay, self.offset, self.step = GEOMETRY[modulation]
        self.pattern = PATTERN[rate]
        self.count = 0            # carriers received
        self.read_j = 0           # read side: carrier, lane, phase
        self.read_k = 0
        self.phase = 0
        lanes = self.lanes
        self.written = [0] * lanes   # values shifted into the lane's assembly word
        self.consumed = [0] * lanes  # values read by the depuncturer
        self.stored = [0] * lanes    # words written to the banks
        self.fetched = [0] * lanes   # words taken out of the banks
        self.arrived = [0] * lanes   # words in the read-side flops, in order
        self.ring = [0] * lanes      # ring size in words (fixed and own schemes)
        self.next_cross = 0
        self.landing = None          # lane, word index, cycle of arrival
        self.grant = None            # lane, cycle of the grant
        self.pages = [collections.deque() for _ in range(lanes)]
        self.head_fill = [0] * lanes   # words written into the newest page
        self.tail_taken = [0] * lanes  # words fetched from the oldest page

    def active(self, lane):
        return self.count >= self.delay[lane]

    def word_of(self, lane, values):
        return (self.offset[lane] + values) // SLOTS

    def read_word(self, lane):
        return self.word_of(lane, self.consumed[lane])

    def slot(self, lane):
        return (self.offset[lane] + self.written[lane]) % SLOTS

    def held_values(self):
        total = 0
        for lane in range(self.lanes):
            left = self.count - self.delay[lane] - self.read_j - (1 if lane < self.read_k else 0)
            total += max(left, 0)
        return total

    def ring_words(self, lane):
        return self.stored[lane] - self.fetched[lane]

    def current_valid(self, lane):
        return self.arrived[lane] > self.read_word(lane)

    def landing_busy(self, lane):
        return (self.landing is not None and self.landing[0] == lane) or (self.grant is not None and self.grant[0] == lane)

    def bypass(self):
        # lane 0 reads its assembly word while nothing of it is in the banks
        return not self.current_valid(0) and self.ring_words(0) == 0 and not self.landing_busy(0)


class Store:
    def __init__(self, layers, scheme, page, reserve=0):
        self.layers = layers
        self.scheme = scheme
        self.page = page
        used = [layer for layer in layers if layer.nseg]
        self.pooled = scheme == "hybrid" and len(used) > 1
        self.pages = (BANK_WORDS - reserve) // page
        self.free_pages = self.pages if self.pooled else 0
        self.peak_pages = 0
        if scheme in ("fixed", "hybrid"):
            self.fixed_regions()
        self.cycle = 0
        self.ready = True

    def fixed_regions(self):
        total = sum(layer.nseg * layer.lanes for layer in self.layers if layer.nseg)
        for layer in self.layers:
            if not layer.nseg:
                continue
            quotient = BANK_WORDS * layer.nseg // total
            for lane in range(layer.lanes):
                layer.ring[lane] = quotient - 4 + layer.step[lane]

    def set_rings(self, sizes):
        for layer in self.layers:
            if layer.nseg:
                layer.ring = list(sizes[layer.index])

    # WORD STORE
    def can_store(self, layer, lane):
        if self.pooled:
            if layer.pages[lane] and layer.head_fill[lane] < self.page:
                return True
            return self.free_pages > 0
        return layer.ring_words(lane) < layer.ring[lane]

    def store(self, layer, lane):
        layer.stored[lane] += 1
        if self.pooled:
            if not layer.pages[lane] or layer.head_fill[lane] == self.page:
                self.free_pages -= 1
                layer.pages[lane].append(self.cycle)
                layer.head_fill[lane] = 0
                if len(layer.pages[lane]) == 1:
                    layer.tail_taken[lane] = 0
            layer.head_fill[lane] += 1

    def fetch(self, layer, lane):
        layer.fetched[lane] += 1
        if self.pooled:
            layer.tail_taken[lane] += 1
            only = len(layer.pages[lane]) == 1
            if layer.tail_taken[lane] == self.page and (not only or layer.head_fill[lane] == self.page):
                layer.pages[lane].popleft()
                self.free_pages += 1
                layer.tail_taken[lane] = 0
                if only:
                    layer.head_fill[lane] = 0

    def words_in_banks(self):
        if self.pooled:
            return (self.pages - self.free_pages) * self.page
        return sum(layer.ring_words(lane) for layer in self.layers if layer.nseg for lane in range(layer.lanes))

    # ONE CYCLE
    def step(self, offer):
        """offer: layer index of the carrier at the input, or None."""
        accepted = offer is not None and self.ready

        # reads see the carriers received up to the previous edge
        for layer in self.layers:
            if layer.nseg:
                self.read(layer)

        if accepted:
            layer = self.layers[offer]
            for lane in range(layer.lanes):
                if layer.active(lane):
                    completes = layer.slot(lane) == SLOTS - 1
                    if completes and lane == 0 and layer.bypass():
                        layer.arrived[0] += 1
                    elif completes:
                        self.store(layer, lane)
                    layer.written[lane] += 1
            layer.count += 1

        for layer in self.layers:
            if layer.nseg:
                self.fetch_side(layer)

        # carrier acceptance, decided a cycle ahead from the state after this edge
        blocked = False
        for layer in self.layers:
            for lane in range(layer.lanes if layer.nseg else 0):
                if layer.slot(lane) == SLOTS - 1 and layer.active(lane) and not self.can_store(layer, lane):
                    blocked = True
        self.ready = not blocked

        if self.pooled:
            self.peak_pages = max(self.peak_pages, self.pages - self.free_pages)
        self.cycle += 1
        return accepted

    def value_ready(self, layer, j, lane):
        if layer.count <= j + layer.delay[lane]:
            return False
        if lane == 0 and layer.bypass():
            return True
        return layer.current_valid(lane)

    def read(self, layer):
        need = layer.pattern[layer.phase]
        positions = [(layer.read_j, layer.read_k)]
        if need == 2:
            k = layer.read_k + 1
            positions.append((layer.read_j, k) if k < layer.lanes else (layer.read_j + 1, 0))
        for j, lane in positions:
            if not self.value_ready(layer, j, lane):
                return
        for j, lane in positions:
            layer.consumed[lane] += 1
            layer.read_k += 1
            if layer.read_k == layer.lanes:
                layer.read_k = 0
                layer.read_j += 1
            if (layer.offset[lane] + layer.consumed[lane]) % SLOTS == 0:
                layer.next_cross = (lane + 1) % layer.lanes
        layer.phase = (layer.phase + 1) % len(layer.pattern)

    def fetch_side(self, layer):
        if layer.grant is not None:
            lane, when = layer.grant
            if self.cycle >= when:
                self.fetch(layer, lane)
                layer.landing = (lane, layer.fetched[lane] - 1, self.cycle + LAND_DELAY, False)
                layer.grant = None
            return
        if layer.landing is not None:
            lane, word, ready, counted = layer.landing
            if self.cycle >= ready:
                if not counted:
                    layer.arrived[lane] += 1
                    layer.landing = (lane, word, ready, True)
                # the landing word moves on into the read word
                if layer.read_word(lane) >= layer.arrived[lane] - 1:
                    layer.landing = None
            return
        want = None
        for lane in range(layer.lanes):
            if layer.ring_words(lane) > 0 and not layer.current_valid(lane):
                want = lane
                break
        if want is None:
            lane = layer.next_cross
            if layer.current_valid(lane) and layer.ring_words(lane) > 0:
                want = lane
        if want is not None:
            layer.grant = (want, self.cycle + GRANT_DELAY)


def layers_of(spec):
    """spec: map of 13 layer letters or '-', then mod/rate per layer, e.g. ABBBBBBCCCCCC:2/4,2/4,2/4."""
    segments, modes = spec.split(":")
    layers = []
    for index, (letter, mode) in enumerate(zip("ABC", modes.split(","))):
        modulation, rate = (int(value) for value in mode.split("/"))
        layers.append(Layer(index, segments.count(letter), modulation, rate))
    order = ["ABC".index(letter) if letter in "ABC" else None for letter in segments]
    return layers, order


def drain(store, layers):
    """The gap after a symbol: run until no pair has left for 64 cycles."""
    quiet_cycles = 0
    while quiet_cycles < 64:
        before = sum(layer.read_j * 8 + layer.read_k for layer in layers)
        store.step(None)
        after = sum(layer.read_j * 8 + layer.read_k for layer in layers)
        quiet_cycles = quiet_cycles + 1 if before == after else 0


def run(spec, scheme, page, symbols, rings=None, quiet=False, reserve=0, shift=0):
    layers, order = layers_of(spec)
    store = Store(layers, scheme, page, reserve)
    if rings:
        store.set_rings(rings)

    # a few carriers ahead of the first symbol move every word boundary
    first = next(layer for layer in order if layer is not None)
    for _ in range(shift):
        while not store.step(first):
            pass
    drain(store, layers)

    results = []
    for symbol in range(symbols):
        queue = [layer for layer in order if layer is not None for _ in range(SEGMENT_CARRIERS)]
        stalls = 0
        peak_values = 0
        peak_words = 0
        position = 0
        while position < len(queue):
            if store.step(queue[position]):
                position += 1
            else:
                stalls += 1
            held = sum(layer.held_values() for layer in layers)
            peak_values = max(peak_values, held)
            peak_words = max(peak_words, store.words_in_banks())
            if store.cycle > 10_000_000:
                sys.exit("model: input stalled for good")
        drain(store, layers)
        results.append((stalls, peak_values, peak_words))
        if not quiet:
            print(f"  symbol {symbol}: stall cycles {stalls}, peak values held {peak_values}, peak bank words {peak_words}")
    if not quiet and store.pooled:
        print(f"  peak pages {store.peak_pages} of {store.pages}")
    return results, store


def own_rings(spec):
    """Ring sizes from each lane's own peak, measured on a store with no limit."""
    layers, _ = layers_of(spec)
    peaks = [[0] * layer.lanes for layer in layers]
    store = Store(layers, "own", 1)
    for layer in layers:
        layer.ring = [BANK_WORDS * 4] * layer.lanes
    _, order = layers_of(spec)
    for symbol in range(3):
        for position in [layer for layer in order if layer is not None for _ in range(SEGMENT_CARRIERS)]:
            store.step(position)
            for layer in layers:
                for lane in range(layer.lanes):
                    peaks[layer.index][lane] = max(peaks[layer.index][lane], layer.ring_words(lane))
        drain(store, layers)
    return peaks


SETS = {
    "two_layer": "ABBBBBBBBBBBB:2/4,2/4,2/4",
    "three_layer": "ABBBBBBCCCCCC:2/4,2/4,2/4",
    "extreme": "BBBBBBBBBBBBB:0/0,2/4,0/0",
    "workload": "ABBBBBBBBBBBB:0/1,2/2,0/0",
    "twelve_one": "AAAAAAAAAAAAB:2/4,2/4,2/4",
}


def splits(mode):
    """Every two- and three-layer set in segment order, all layers in one mode."""
    for count_a in range(1, 13):
        for count_b in range(1, 14 - count_a):
            count_c = 13 - count_a - count_b
            yield f"{count_a}-{count_b}-{count_c}", "A" * count_a + "B" * count_b + "C" * count_c + f":{mode},{mode},{mode}"


def main():
    parser = argparse.ArgumentParser(
        description="Cycle model of the layer store's lane rings: input stall cycles, values held and bank words per symbol.",
        epilog="Schemes: fixed, the regions of ldm_region for every set; hybrid, those regions for a single layer and a pool of "
               "--page words for two or three layers; own, fixed regions from each lane ring's own peak.")
    parser.add_argument("sets", nargs="*", default=list(SETS))
    parser.add_argument("--scheme", choices=["fixed", "hybrid", "own"], default="fixed")
    parser.add_argument("--page", type=int, default=8)
    parser.add_argument("--symbols", type=int, default=3)
    parser.add_argument("--reserve", type=int, default=0, help="bank words kept for the page links")
    parser.add_argument("--shifts", type=int, default=1, help="run the set with 0 to N-1 leading carriers and keep the worst")
    parser.add_argument("--sweep", metavar="MOD/RATE", help="run every two- and three-layer split in this mode, one line each")
    args = parser.parse_args()
    if args.sweep:
        failing = 0
        for name, spec in splits(args.sweep):
            results, store = run(spec, args.scheme, args.page, args.symbols, quiet=True, reserve=args.reserve)
            stalls, values, words = results[-1]
            failing += stalls != 0
            print(f"{name:8} stall cycles {stalls:5}, peak values held {values:6}, peak bank words {words:5}, peak pages {store.peak_pages}")
        print(f"FIGURE sweep_failing_sets {failing}")
        return
    for name in args.sets:
        spec = SETS.get(name, name)
        rings = None
        if args.scheme == "own":
            rings = own_rings(spec)
            print(f"{name}: own-peak rings {sum(map(sum, rings))} words {rings}")
        else:
            print(f"{name} ({spec}), scheme {args.scheme}" + (f", page {args.page}" if args.scheme == "hybrid" else ""))
        worst = None
        for shift in range(args.shifts):
            results, store = run(spec, args.scheme, args.page, args.symbols, rings, args.shifts > 1, args.reserve, shift)
            figures = results[-1] + (store.peak_pages,)
            if args.shifts > 1:
                print(f"  shift {shift}: stall cycles {figures[0]}, peak values held {figures[1]}, peak bank words {figures[2]}, peak pages {figures[3]}")
            if worst is None or figures[0] > worst[0] or (figures[0] == worst[0] and figures[2] > worst[2]):
                worst = figures
        stalls, values, words, pages = worst
        print(f"FIGURE {name}_stall_cycles {stalls}")
        print(f"FIGURE {name}_peak_values {values}")
        print(f"FIGURE {name}_peak_words {words}")
        if args.scheme == "hybrid":
            print(f"FIGURE {name}_peak_pages {pages}")


if __name__ == "__main__":
    main()
