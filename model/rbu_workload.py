# ============================================================================
# rbu_workload.py - ray traffic for the model's input ports
# ============================================================================

import random


def fold(inst):
    value = 0
    for shift in range(0, 24, 3):
        value ^= (inst >> shift) & 7
    return value


class Sustained:
    """Live instances per slice, each retired after four bins of rays."""

    def __init__(self, seed, bins, live_per_slice=None, offer=1.0, slices=8, bins_per_life=4,
                 stop=None):
        self.rng = random.Random("workload %d" % seed)
        self.stop = stop
        self.depth = 256 // bins
        self.offer_probability = offer
        self.life = bins_per_life * self.depth
        if live_per_slice is None:
            live_per_slice = bins // 2
        self.next_id = self.rng.randrange(1 << 16)
        self.live = []
        for slice_index in range(slices):
            for _ in range(live_per_slice):
                self.live.append(self.new_instance(slice_index))
        self.issued = {inst: 0 for inst in self.live}
        self.pending = [None, None]
        self.hash_cache = {}

    def new_instance(self, slice_index):
        # Low 21 bits count up, so an ID is never reused; the top group sets the slice
        low = self.next_id & ((1 << 21) - 1)
        self.next_id += 1
        top = fold(low) ^ slice_index
        return (top << 21) | low

    def slice_of(self, inst):
        value = self.hash_cache.get(inst)
        if value is None:
            value = fold(inst)
            self.hash_cache[inst] = value
        return value

    def offer(self, port, t):
        if self.pending[port] is None:
            if self.stop is not None and t >= self.stop:
                return None
            if self.offer_probability < 1.0 and self.rng.random() >= self.offer_probability:
                return None
            index = self.rng.randrange(len(self.live))
            inst = self.live[index]
            self.issued[inst] += 1
            if self.issued[inst] == self.life:
                replacement = self.new_instance(self.slice_of(inst))
                self.live[index] = replacement
                self.issued[replacement] = 0
                del self.issued[inst]
            self.pending[port] = inst
        return self.pending[port]

    def accept(self, port):
        self.pending[port] = None


class Scripted:
    """Fixed list of (earliest cycle, instance) offers for each port."""

    def __init__(self, offers):
        self.offers = [list(offers[0]), list(offers[1])]
        self.position = [0, 0]

    def slice_of(self, inst):
        return fold(inst)

    def offer(self, port, t):
        position = self.position[port]
        if position >= len(self.offers[port]):
            return None
        cycle, inst = self.offers[port][position]
        if t < cycle:
            return None
        return inst

    def accept(self, port):
        self.position[port] += 1

    def done(self):
        return all(p >= len(o) for p, o in zip(self.position, self.offers))
