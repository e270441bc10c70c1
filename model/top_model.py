# Top reference model

from dataclasses import dataclass

from .slice_model import MAX_QUANTUM, MIN_QUANTUM, words_of

SLICES = 8
UPLINKS = 2
TOKEN_SCALE = 1024
LATENCY_BOUND = 14

# The first group's order is registered from bucket counts that lag the take by a cycle.
ORDER_LAG = 3

# A take in cycle t puts the first word on an uplink in t + 4 (slice read-out at t + 3).
UPLINK_DELAY = 4


@dataclass
class Waiting:
    slice_index: int
    length: int


class UplinkArbiter:
    """Cycle-stepped deficit round-robin over the slices, with token buckets and credits."""

    def __init__(self):
        self.slice_quantum = [MIN_QUANTUM] * SLICES
        self.min_rate = [0] * SLICES
        self.min_burst = [0] * SLICES
        self.max_rate = [65535] * SLICES
        self.max_burst = [65535] * SLICES
        self.min_tokens = [burst * TOKEN_SCALE for burst in self.min_burst]
        self.max_tokens = [burst * TOKEN_SCALE for burst in self.max_burst]
        self.deficit = [0] * SLICES
        self.had_quantum = [False] * SLICES
        self.for_min = [False] * SLICES
        self.count_history = []
        self.last_chosen = SLICES - 1
        self.readout_free = [0] * SLICES
        self.taken_cycle = [None] * SLICES
        self.credits = [0] * UPLINKS
        self.uplink_free = [0] * UPLINKS
        self.waiting = [None] * UPLINKS
        self.charges = []
        self.rounds = 0

    def set_quantum(self, slice_index, value):
        if not MIN_QUANTUM <= value <= MAX_QUANTUM:
            return True
        self.slice_quantum[slice_index] = value
        return False

    def set_bucket(self, slice_index, min_rate=None, min_burst=None, max_rate=None,
                   max_burst=None):
        for name, value in (("min_rate", min_rate), ("min_burst", min_burst),
                            ("max_rate", max_rate), ("max_burst", max_burst)):
            if value is not None:
                if not 0 <= value <= 65535:
                    return True
                getattr(self, name)[slice_index] = value
        return False

    def held(self, index):
        return any(w is not None and w.slice_index == index for w in self.waiting)

    def ready(self, cycle, offers, index):
        return (offers[index] is not None
                and self.taken_cycle[index] != cycle - 1
                and self.readout_free[index] <= cycle
                and self.max_tokens[index] > 0
                and not self.held(index))

    def can_go(self, offers, index):
        """Go on while the deficit covers the offer, or start a new visit with this round's quantum."""
        return self.deficit[index] >= offers[index] or not self.had_quantum[index]

    def order(self):
        return [(self.last_chosen + step) % SLICES for step in range(1, SLICES + 1)]

    def headroom(self):
        """Bytes left below each min burst, as the order register sees them: the counts left by the
        decision three cycles back."""
        if len(self.count_history) < ORDER_LAG:
            tokens = self.min_tokens
        else:
            tokens = self.count_history[-ORDER_LAG]
        return [self.min_burst[index] - (tokens[index] >> 10) for index in range(SLICES)]

    def commit(self, cycle, slice_index, length, uplink):
        words = words_of(length)
        self.credits[uplink] -= words
        self.uplink_free[uplink] = cycle + words
        self.readout_free[slice_index] = cycle + words
        self.taken_cycle[slice_index] = cycle
        self.charges.append((slice_index, length))

    def step(self, cycle, offers, credit_returns=(False, False)):
        """Advance one cycle. offers[s] is the offered length or None, as the arbiter's view
        registers hold it in this cycle, which is the slice's offer in the same cycle.
        Return (slice, uplink) of the take raised in this cycle, or None."""
        self.charges = []
        take = self.arbitrate(cycle, offers)

        # Gain the rate up to the burst, and charge a taken packet to each bucket that holds tokens
        # The min bucket pays only for packets that the first group chose.
        costs = [0] * SLICES
        for index, length in self.charges:
            costs[index] = length * TOKEN_SCALE
        for index in range(SLICES):
            min_cost = costs[index] if self.min_tokens[index] > 0 and self.for_min[index] else 0
            max_cost = costs[index] if self.max_tokens[index] > 0 else 0
            self.min_tokens[index] = min(self.min_tokens[index] + self.min_rate[index],
                                         self.min_burst[index] * TOKEN_SCALE) - min_cost
            self.max_tokens[index] = min(self.max_tokens[index] + self.max_rate[index],
                                         self.max_burst[index] * TOKEN_SCALE) - max_cost
        self.count_history = (self.count_history + [list(self.min_tokens)])[-ORDER_LAG:]

        # Count returned credits after the start was judged
        for uplink in range(UPLINKS):
            if credit_returns[uplink]:
                self.credits[uplink] += 1
        return take

    def arbitrate(self, cycle, offers):

        # Start a packet that was waiting for its credits
        for uplink in range(UPLINKS):
            waiting = self.waiting[uplink]
            if (waiting is not None and self.credits[uplink] >= words_of(waiting.length)
                    and self.uplink_free[uplink] <= cycle):
                self.waiting[uplink] = None
                self.commit(cycle, waiting.slice_index, waiting.length, uplink)
                return waiting.slice_index, uplink

        free = [u for u in range(UPLINKS)
                if self.waiting[u] is None and self.uplink_free[u] <= cycle]
        if not free:
            return None
        ready = [s for s in range(SLICES) if self.ready(cycle, offers, s)]
        if not ready:
            return None

        order = self.order()

        # Take a slice whose min bucket holds tokens first, nearest its burst, and leave its deficit
        # and round alone
        guaranteed = [s for s in ready if self.min_tokens[s] > 0]
        if guaranteed:
            headroom = self.headroom()
            chosen = min(guaranteed, key=lambda s: (headroom[s], s))
            length = offers[chosen]
            self.for_min[chosen] = True
        else:

            # Begin a new round when no ready slice can go, and choose in the same cycle. A slice taken in
            # the cycle before, or held, still shows the packet already charged, so the round leaves it alone.
            going = [s for s in ready if self.can_go(offers, s)]
            if not going:
                self.rounds += 1
                for index in range(SLICES):
                    settled = self.taken_cycle[index] != cycle - 1 and not self.held(index)
                    if settled and offers[index] is None:
                        self.deficit[index] = 0
                    self.had_quantum[index] = False
                going = ready

            # Take a visit carried over from an earlier round before the others
            carried = [s for s in order if s in going and self.deficit[s] >= offers[s]
                       and not self.had_quantum[s]]
            chosen = (carried + [s for s in order if s in going])[0]
            length = offers[chosen]
            self.for_min[chosen] = False
            if self.deficit[chosen] < length:
                self.deficit[chosen] += self.slice_quantum[chosen]
                self.had_quantum[chosen] = True
            self.deficit[chosen] -= length
        self.last_chosen = chosen

        # Give it a free uplink that holds its credits, uplink 0 when both or neither do, and hold it
        # there until the credits come
        holding = [u for u in free if self.credits[u] >= words_of(length)]
        uplink = (holding or free)[0]
        if self.credits[uplink] >= words_of(length):
            self.commit(cycle, chosen, length, uplink)
            return chosen, uplink
        self.waiting[uplink] = Waiting(chosen, length)
        return None


def latency_violations(arrivals, departures, bound=LATENCY_BOUND):
    """Pairs of (SOP accepted at slice ingress, up_sop) cycles that exceed the bound."""
    return [(arrival, departure) for arrival, departure in zip(arrivals, departures)
            if departure - arrival > bound]
