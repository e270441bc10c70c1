# Reference model checks

import random
import unittest
from collections import deque

from .case_file import expand
from .slice_model import (DEFICIT_LIMIT, MAX_QUANTUM, MIN_QUANTUM, Packet, QUEUES, Scheduler,
                          SliceModel, cells_of, checksum, list_shares, words_of)
from .top_model import UplinkArbiter, latency_violations


def queues_with(contents):
    """Build the 64 queues from {(port, class): [lengths]}."""
    queues = [deque() for _ in range(QUEUES)]
    serial = 0
    for (port, traffic_class), lengths in contents.items():
        for length in lengths:
            queues[8 * port + traffic_class].append(Packet(serial, port, traffic_class, length))
            serial += 1
    return queues


def drain(scheduler, queues):
    sent = []
    while scheduler.backlogged(queues):
        packet = scheduler.decide(queues)
        if packet is not None:
            sent.append((packet.port, packet.traffic_class))
    return sent


def drain_packets(scheduler, queues):
    sent = []
    while scheduler.backlogged(queues):
        packet = scheduler.decide(queues)
        if packet is not None:
            sent.append(packet)
    return sent


def runs(items):
    grouped = []
    for item in items:
        if grouped and grouped[-1][0] == item:
            grouped[-1][1] += 1
        else:
            grouped.append([item, 1])
    return [tuple(group) for group in grouped]


def send(model, length, port=0, traffic_class=0, words=None, eop=True):
    words = words_of(length) if words is None else words
    for index in range(words):
        model.word(index == 0, eop and index == words - 1, length, port, traffic_class,
                   expand(index + 1))


class SizeChecks(unittest.TestCase):

    def test_worked_sizes(self):
        self.assertEqual(words_of(9216), 288)
        self.assertEqual(cells_of(9216), 144)
        self.assertEqual(words_of(1500), 47)
        self.assertEqual((words_of(65), cells_of(65)), (3, 2))
        self.assertEqual(MAX_QUANTUM + MIN_QUANTUM - 1, DEFICIT_LIMIT)

    def test_list_shares(self):
        self.assertEqual(list_shares(5, 2), [1, 1, 2, 1])
        for cells in range(1, 145):
            for first in range(4):
                shares = list_shares(cells, first)
                self.assertEqual(sum(shares), cells)
                self.assertTrue(all(cells // 4 <= share <= cells // 4 + 1 for share in shares))

    def test_checksum_follows_order(self):
        self.assertEqual(checksum([]), 0x811C9DC5)
        self.assertNotEqual(checksum([expand(1), expand(2)]), checksum([expand(2), expand(1)]))
        self.assertNotEqual(checksum([expand(1), 0]), checksum([expand(1)]))


class SchedulerChecks(unittest.TestCase):

    def test_deficit_reaches_limit(self):
        scheduler = Scheduler(8)
        scheduler.port_quantum[0] = MAX_QUANTUM
        scheduler.class_quantum[0] = MAX_QUANTUM
        scheduler.class_quantum[1] = MAX_QUANTUM
        queues = queues_with({(0, 0): [2048] * 22 + [2049, 9216], (0, 1): [64] * 3})
        sent = drain(scheduler, queues)
        self.assertEqual(scheduler.largest_deficit, DEFICIT_LIMIT)
        self.assertIn(("class_end", 0, 0, 9216, 9215, 65535), scheduler.log)
        self.assertEqual(runs(sent), [((0, 0), 23), ((0, 1), 3), ((0, 0), 1)])

    def test_empty_queue_goes_on_first_visit(self):
        scheduler = Scheduler(8)
        queues = queues_with({(0, 0): [1500] * 12, (0, 1): [1500] * 12, (1, 3): [9216]})
        drain(scheduler, queues)
        first_at_port = next(entry for entry in scheduler.log if entry[1] == 1)
        self.assertEqual(first_at_port[0], "go")
        self.assertEqual(first_at_port[3], 9216)

    def test_one_queue_loses_no_decision(self):
        scheduler = Scheduler(8)
        queues = queues_with({(3, 5): [1500] * 40})
        sent = drain(scheduler, queues)
        self.assertEqual(len(sent), 40)
        self.assertEqual(len(scheduler.log), 40)

    def test_interrupted_visit_resumes_without_quantum(self):
        scheduler = Scheduler(8)
        scheduler.class_quantum[0] = 12800
        queues = queues_with({(0, 0): [64] * 300, (0, 1): [64] * 300, (1, 0): [64] * 200})
        sent = drain(scheduler, queues)
        self.assertEqual(runs(sent)[:6], [((0, 0), 144), ((1, 0), 144), ((0, 0), 56),
                                          ((0, 1), 88), ((1, 0), 56), ((0, 1), 56)])

    def test_port_end_keeps_class_visit(self):
        scheduler = Scheduler(8)
        queues = queues_with({(0, 0): [1000] * 12, (2, 0): [1000] * 2})
        drain(scheduler, queues)
        ends = [entry for entry in scheduler.log if entry[0] != "go"]
        self.assertEqual(ends[0], ("port_end", 0, 0, 1000, 9216 + 216, 216))
        self.assertNotIn("class_end", [entry[0] for entry in scheduler.log])

    def test_idle_arrival_is_chosen(self):
        scheduler = Scheduler(8)
        queues = queues_with({})
        scheduler.arrive(queues, 5, 1)
        queues[8 * 5 + 1].append(Packet(0, 5, 1, 64))
        queues[8 * 2 + 0].append(Packet(1, 2, 0, 64))
        self.assertEqual([(p.port, p.traffic_class) for p in drain_packets(scheduler, queues)],
                         [(5, 1), (2, 0)])

    def test_idle_backlog_goes_before_arrival(self):
        scheduler = Scheduler(8)
        queues = queues_with({(1, 7): [64]})
        scheduler.arrive(queues, 5, 2)
        queues[8 * 5 + 2].append(Packet(1, 5, 2, 64))
        self.assertEqual([(p.port, p.traffic_class) for p in drain_packets(scheduler, queues)],
                         [(1, 7), (5, 2)])

    def test_port_chosen_when_visit_ends(self):
        scheduler = Scheduler(8)
        queues = queues_with({})
        scheduler.arrive(queues, 5, 0)
        queues[8 * 5].append(Packet(0, 5, 0, 64))
        queues[0].append(Packet(1, 0, 0, 64))
        self.assertEqual(scheduler.decide(queues).port, 5)
        queues[8 * 7].append(Packet(9, 7, 0, 64))
        self.assertEqual(scheduler.decide(queues).port, 0)
        self.assertEqual(scheduler.decide(queues).port, 7)

    def test_emptied_class_goes_after_the_others(self):
        scheduler = Scheduler(8)
        queues = queues_with({(0, 1): [64]})
        drain(scheduler, queues)
        queues = queues_with({(0, 0): [64], (0, 1): [64], (0, 2): [64]})
        scheduler.idle = True
        self.assertEqual(drain(scheduler, queues), [(0, 2), (0, 0), (0, 1)])

    def test_deficits_cleared_on_empty(self):
        scheduler = Scheduler(8)
        queues = queues_with({(0, 0): [100], (0, 1): [100]})
        drain(scheduler, queues)
        self.assertEqual(scheduler.class_deficit[:2], [0, 0])
        self.assertEqual(scheduler.port_deficit[0], 0)
        self.assertFalse(scheduler.port_visit)


class SliceChecks(unittest.TestCase):

    def test_share_rule_follows_rotation(self):
        model = SliceModel()
        model.free = [0, 1, 1, 1]
        model.next_list = 1
        send(model, 192)
        self.assertEqual(model.received_packets, 1)
        self.assertEqual(model.free, [0, 0, 0, 0])
        model.free = [0, 1, 0, 0]
        send(model, 64)
        self.assertEqual((model.received_packets, model.dropped_packets), (1, 1))

    def test_threshold_exact_fit(self):
        model = SliceModel()
        model.config(True, 0x200, 24)
        for _ in range(3):
            send(model, 64, port=7)
        send(model, 1500)
        send(model, 64)
        self.assertEqual((model.received_packets, model.dropped_packets), (4, 1))
        self.assertEqual(model.config(False, 0x300), (False, 24))
        self.assertEqual(model.config(False, 0x40C), (False, 512 - 27))

    def test_decision_depth(self):
        # Three packets are decided with takes withheld, so the fourth meets port 1's arrival
        model = SliceModel()
        for _ in range(3):
            send(model, 4000)
        self.assertEqual(len(model.decided), 3)
        send(model, 64, port=1)
        send(model, 4000)
        self.assertEqual(len(model.decided), 3)
        order = []
        while model.decided:
            order.append(model.take(0)["port"])
        self.assertEqual(order, [0, 0, 0, 1, 0])

    def test_pad_cut_and_gap(self):
        model = SliceModel()
        send(model, 300, words=4)
        self.assertEqual(len(model.decided[0].words), 10)
        self.assertEqual(model.decided[0].words[4:], [0] * 6)
        self.assertTrue(model.decided[0].error)
        send(model, 100, words=4, eop=False)
        model.word(False, False, 0, 0, 0, 5)
        model.word(False, True, 0, 0, 0, 6)
        self.assertTrue(model.decided[1].error)
        self.assertEqual(len(model.decided[1].words), 4)
        send(model, 640, words=6, eop=False)
        model.idle()
        model.word(False, True, 0, 0, 0, 7)
        self.assertEqual(model.decided[2].words[6:], [0] * 14)
        send(model, 63)
        send(model, 9217, words=3)
        self.assertEqual(model.error_packets, 5)
        self.assertEqual(model.dropped_packets, 0)
        self.assertEqual(model.received_packets, 3)

    def test_ready_low_cycles(self):
        model = SliceModel()
        model.config(True, 0x200 + 4 * 9, 0)
        send(model, 64)
        self.assertEqual(model.ready_low_cycles, 0)
        send(model, 300, words=1)
        self.assertEqual(model.ready_low_cycles, 9)
        send(model, 300, port=1, traffic_class=1, words=1)
        send(model, 32)
        self.assertEqual((model.dropped_packets, model.error_packets), (1, 2))
        self.assertEqual(model.ready_low_cycles, 11)
        send(model, 640, words=6, eop=False)
        model.idle()
        self.assertEqual(model.ready_low_cycles, 24)

    def test_config_ranges(self):
        model = SliceModel()
        self.assertEqual(model.config(True, 0x014, 9215), (True, 0))
        self.assertEqual(model.config(True, 0x014, 56321), (True, 0))
        self.assertEqual(model.config(True, 0x014, 56320), (False, 0))
        self.assertEqual(model.config(False, 0x014), (False, 56320))
        self.assertEqual(model.config(True, 0x11C, 9216), (False, 0))
        self.assertEqual(model.config(True, 0x120, 9216)[0], True)
        self.assertEqual(model.config(True, 0x2FC, 513)[0], True)
        self.assertEqual(model.config(True, 0x002, 9216)[0], True)
        self.assertEqual(model.config(True, 0x400, 0)[0], True)
        self.assertEqual(model.config(False, 0x40C), (False, 512))
        self.assertEqual(SliceModel(classes=4).config(False, 0x010)[0], True)

    def test_class_beyond_classes_is_an_error(self):
        model = SliceModel(classes=4)
        send(model, 64, traffic_class=5)
        self.assertEqual((model.error_packets, model.received_packets), (1, 0))


class TopChecks(unittest.TestCase):

    @staticmethod
    def run_arbiter(arbiter, offers, cycles, credits=True):
        taken = []
        for cycle in range(cycles):
            current = [offers[s][0] if offers[s] else None for s in range(8)]
            take = arbiter.step(cycle, current, (credits, credits))
            if take is not None:
                slice_index, uplink = take
                taken.append((cycle, slice_index, uplink, offers[slice_index].pop(0)))
        return taken

    def test_first_offer_goes_at_once(self):
        arbiter = UplinkArbiter()
        arbiter.credits = [600, 600]
        taken = self.run_arbiter(arbiter, {s: [] for s in range(8)} | {3: [64]}, 4)
        self.assertEqual(taken, [(0, 3, 0, 64)])
        self.assertEqual(arbiter.deficit[3], 9216 - 64)

    def test_min_profile_first(self):
        arbiter = UplinkArbiter()
        arbiter.credits = [600, 600]
        arbiter.set_bucket(5, min_rate=100, min_burst=1000)
        arbiter.min_tokens[5] = 1000 * 1024
        offers = {s: [] for s in range(8)} | {0: [64], 5: [64]}
        taken = self.run_arbiter(arbiter, offers, 2)
        self.assertEqual(taken[0][1], 5)

    def test_empty_max_bucket_is_not_eligible(self):
        arbiter = UplinkArbiter()
        arbiter.credits = [600, 600]
        arbiter.set_bucket(2, max_rate=0, max_burst=2000)
        arbiter.max_tokens[2] = 0
        offers = {s: [] for s in range(8)} | {2: [1000, 1000]}
        self.assertEqual(self.run_arbiter(arbiter, offers, 5), [])
        arbiter.max_tokens[2] = 1
        self.assertEqual(len(self.run_arbiter(arbiter, offers, 100)), 1)
        self.assertLess(arbiter.max_tokens[2], 0)

    def test_uplink_waits_for_credits(self):
        arbiter = UplinkArbiter()
        arbiter.credits = [0, 0]
        offers = {s: [] for s in range(8)} | {0: [9216], 1: [64]}
        taken = []
        for cycle in range(400):
            current = [offers[s][0] if offers[s] else None for s in range(8)]
            take = arbiter.step(cycle, current, (True, False))
            if take is not None:
                taken.append((cycle, take[0], take[1]))
                offers[take[0]].pop(0)
        self.assertEqual(taken[0][1:], (0, 0))
        self.assertGreaterEqual(taken[0][0], 288)
        self.assertEqual(len(taken), 1)

    @staticmethod
    def first_take(credits, length, busy=None, returns=(False, False), cycles=400):
        arbiter = UplinkArbiter()
        arbiter.credits = list(credits)
        if busy is not None:
            arbiter.uplink_free[busy] = 300
        offers = {s: [] for s in range(8)} | {0: [length]}
        for cycle in range(cycles):
            current = [offers[s][0] if offers[s] else None for s in range(8)]
            take = arbiter.step(cycle, current, returns)
            if take is not None:
                return cycle, take[1]
        return None, [u for u in range(2) if arbiter.waiting[u] is not None]

    def test_uplink_choice_by_credits(self):
        # Both free: the one holding the packet's credits, uplink 0 when both or neither do
        self.assertEqual(self.first_take([40, 89], 1500), (0, 1))
        self.assertEqual(self.first_take([89, 40], 1500), (0, 0))
        self.assertEqual(self.first_take([47, 47], 1500), (0, 0))
        self.assertEqual(self.first_take([46, 47], 1520), (None, [0]))

        # One free: that one, with or without the credits
        self.assertEqual(self.first_take([300, 47], 1500, busy=0), (0, 1))
        self.assertEqual(self.first_take([47, 300], 1500, busy=1), (0, 0))
        self.assertEqual(self.first_take([300, 10], 1500, busy=0), (None, [1]))

    def test_held_packet_keeps_its_uplink(self):
        # Uplink 1 gains the credits first, and the packet still waits for uplink 0's
        cycle, uplink = self.first_take([46, 47], 1520, returns=(False, True))
        self.assertEqual((cycle, uplink), (None, [0]))
        cycle, uplink = self.first_take([46, 47], 1520, returns=(True, True))
        self.assertEqual((cycle, uplink), (2, 0))

    def test_quantum_shares(self):
        arbiter = UplinkArbiter()
        arbiter.credits = [10 ** 6, 10 ** 6]
        for index, quantum in enumerate([24000, 24000, 12000, 12000]):
            arbiter.set_quantum(index, quantum)
        offers = {s: [] for s in range(8)} | {s: [1500] * 2000 for s in range(4)}
        taken = [entry[1] for entry in self.run_arbiter(arbiter, offers, 30000)]
        self.assertGreater(len(taken), 1000)
        self.assertAlmostEqual(taken.count(0) / taken.count(2), 2.0, delta=0.15)

    def test_lone_heavy_slice_share(self):
        # The heavy visit keeps its uplink while the light slices take turns on the other
        arbiter = UplinkArbiter()
        arbiter.credits = [10 ** 6, 10 ** 6]
        for index, quantum in enumerate([24000, 12000, 12000, 12000]):
            arbiter.set_quantum(index, quantum)
        offers = {s: [] for s in range(8)} | {s: [1500] * 2000 for s in range(4)}
        taken = [entry[1] for entry in self.run_arbiter(arbiter, offers, 30000)]
        light = (taken.count(1) + taken.count(2) + taken.count(3)) / 3
        self.assertAlmostEqual(taken.count(0) / light, 2.0, delta=0.1)

    def test_min_rate_across_rounds(self):
        # A slice that has spent its quantum still goes first while its min bucket holds tokens
        arbiter = UplinkArbiter()
        arbiter.credits = [10 ** 6, 10 ** 6]
        arbiter.set_bucket(3, min_rate=20480, min_burst=2000)
        arbiter.min_tokens[3] = 2000 * 1024
        offers = {s: [1000] * 400 for s in range(8)}
        taken = self.run_arbiter(arbiter, offers, 6000)
        sent = sum(length for cycle, index, uplink, length in taken if index == 3)
        self.assertGreaterEqual(sent, 20 * 6000 - 2000 - 1000)

    def test_min_nearest_burst_first(self):
        arbiter = UplinkArbiter()
        arbiter.credits = [600, 600]
        for index, tokens in ((2, 1500), (5, 1900), (6, 1900)):
            arbiter.set_bucket(index, min_rate=100, min_burst=2000)
            arbiter.min_tokens[index] = tokens * 1024
        offers = {s: [] for s in range(8)} | {2: [64], 5: [64], 6: [64]}
        taken = self.run_arbiter(arbiter, offers, 1)
        self.assertEqual(taken[0][1], 5)

    def test_min_bound_with_short_and_long_packets(self):
        # Two slices of long packets must not shut out a slice of short ones between them
        arbiter = UplinkArbiter()
        arbiter.credits = [10 ** 6, 10 ** 6]
        for index in range(3):
            arbiter.set_bucket(index, min_rate=20480, min_burst=2000)
            arbiter.min_tokens[index] = 2000 * 1024
        offers = {s: [] for s in range(8)} | {0: [64] * 20000, 1: [1500] * 1000, 2: [1500] * 1000}
        cycles = 40000
        taken = self.run_arbiter(arbiter, offers, cycles)
        for index, longest in ((0, 64), (1, 1500), (2, 1500)):
            sent = sum(length for cycle, chosen, uplink, length in taken if chosen == index)
            print(f"  slice {index}: {sent / cycles:.2f} bytes a cycle", flush=True)
            self.assertGreaterEqual(sent, 20 * cycles - 2000 - longest)

    def test_deficit_choice_leaves_min_bucket(self):
        arbiter = UplinkArbiter()
        arbiter.credits = [10 ** 6, 10 ** 6]
        arbiter.set_bucket(0, min_rate=16384, min_burst=4000)
        arbiter.min_tokens[0] = 4000 * 1024
        offers = {s: [] for s in range(8)} | {s: [64] * 20000 for s in range(3)}
        cycles = 30000
        taken = self.run_arbiter(arbiter, offers, cycles)
        shares = [sum(length for cycle, chosen, uplink, length in taken if chosen == index) / cycles
                  for index in range(3)]
        print(f"  shares {[round(share, 2) for share in shares]} bytes a cycle", flush=True)
        self.assertAlmostEqual(shares[0], 32.0, delta=0.5)
        self.assertAlmostEqual(shares[1], 16.0, delta=0.5)

    def test_min_bound_random_configurations(self):
        # Draw min rates and bursts within the conditions of the bound, with every slice backlogged
        lengths = {"short": [64], "padded": [65], "long": [1500], "mixed": [64, 1500],
                   "spread": list(range(64, 1501))}
        cycles = 30000
        for seed in range(4):
            draw = random.Random(seed)
            count = draw.randint(2, 5)
            kinds = [draw.choice(list(lengths)) for _ in range(8)]
            carried = [min(length / words_of(length) for length in lengths[kind]) for kind in kinds]
            weights = [draw.random() + 0.1 for _ in range(count)]
            shares = [min(1.6 * weight / sum(weights), 0.95) for weight in weights]
            rates = [int(share * carried[index] * 1024) for index, share in enumerate(shares)]
            wait = 2 * words_of(1500) + 4
            arbiter = UplinkArbiter()
            arbiter.credits = [10 ** 6, 10 ** 6]
            bursts = []
            for index, rate in enumerate(rates):
                burst = -(-3 * rate * wait // 2048)
                bursts.append(burst)
                arbiter.set_bucket(index, min_rate=rate, min_burst=burst)
                arbiter.min_tokens[index] = burst * 1024
            offers = [draw.choice(lengths[kinds[index]]) for index in range(8)]
            lead = [0.0] * count
            peak = [0.0] * count
            fall = [0.0] * count
            for cycle in range(cycles):
                take = arbiter.step(cycle, offers, (True, True))
                if take is not None:
                    if take[0] < count:
                        lead[take[0]] += offers[take[0]]
                    offers[take[0]] = draw.choice(lengths[kinds[take[0]]])
                for index in range(count):
                    lead[index] -= rates[index] / 1024
                    peak[index] = max(peak[index], lead[index])
                    fall[index] = min(fall[index], lead[index] - peak[index])
            print(f"  seed {seed}: rates {[round(rate / 1024, 1) for rate in rates]}, bursts {bursts}, "
                  f"deepest falls {[round(value) for value in fall]}", flush=True)
            for index in range(count):
                self.assertGreaterEqual(fall[index], -(bursts[index] + 1500))

    def test_latency_bound(self):
        self.assertEqual(latency_violations([100, 200], [114, 215]), [(200, 215)])


if __name__ == "__main__":
    unittest.main()
