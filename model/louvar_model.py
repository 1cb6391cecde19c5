#!/usr/bin/env python3
"""Epoch-level reference model of the Louvar-SCH switch plane."""

import argparse
import pathlib
import random
import re
import sys
from collections import deque

# Buffered cells per port, as the RTL package sets it
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "louvar_pkg.sv"
CELLS = int(re.search(r"localparam int CELLS = (\d+);", PACKAGE.read_text())[1])

PORTS = 16
EG_CELLS = 16
LFSR_SEED = 0xACE1
PLANE_GBPS = PORTS * 32 * 0.85


def lfsr_next(value):
    # Fibonacci form of x^16 + x^14 + x^13 + x^11 + 1, shifting right
    feedback = (value ^ (value >> 2) ^ (value >> 3) ^ (value >> 5)) & 1
    return (value >> 1) | (feedback << 15)


def priority_diagonal(epoch, lfsr, priority=0, fixed=False, offset=True):
    if fixed:
        return priority % PORTS
    if not offset:
        return (priority + epoch) % PORTS
    return (priority + epoch + (lfsr & 0xF)) % PORTS


def wavefront(requests, ready, first):
    """Return the output granted to each input, or None.

    requests[i] is a mask of the outputs that input i asks for, ready a mask
    of the outputs that can take a cell. Diagonal d holds every (i, j) with
    (i + j) mod 16 == d, and no two of them share an input or an output.
    """
    grant = [None] * PORTS
    taken = 0
    for step in range(PORTS):
        diagonal = (first + step) % PORTS
        for i in range(PORTS):
            j = (diagonal - i) % PORTS
            if grant[i] is not None or taken >> j & 1:
                continue
            if requests[i] >> j & 1 and ready >> j & 1:
                grant[i] = j
                taken |= 1 << j
    return grant


def workload_traffic(port, count, rng):
    return (port + count) % PORTS


def uniform_traffic(port, count, rng):
    return rng.randrange(PORTS)


def hotspot_traffic(port, count, rng):
    return 0


class Plane:
    """One plane, stepped an epoch at a time.

    In epoch e the scheduler samples the VOQs and the egress FIFOs, each
    egress port writes last epoch's grant into its FIFO and may send one cell,
    each ingress link layer sends one cell while it holds a credit, and the
    cells granted in e return their slots (and credits) at its end.
    """

    def __init__(self, traffic, seed=1, voq_limit=CELLS - 16, eg_limit=16,
                 drain=None, link_buffers=8, offset=True, priority=0,
                 fixed=False, in_enable=0xFFFF, out_enable=0xFFFF):
        self.traffic = traffic
        self.rng = random.Random(seed)
        self.voq_limit = min(voq_limit, CELLS)
        self.eg_limit = min(eg_limit, EG_CELLS)
        self.drain = drain or [1] * PORTS
        self.offset = offset
        self.priority = priority
        self.fixed = fixed
        self.in_enable = in_enable
        self.out_enable = out_enable
        self.epoch = 0
        self.lfsr = LFSR_SEED
        self.sending = True

        # ingress side
        self.voq = [[deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.slots = [0] * PORTS
        self.credits = [CELLS] * PORTS
        self.sent = [0] * PORTS
        self.drops = [0] * PORTS

        # egress side
        self.in_flight = [[] for _ in range(PORTS)]
        self.fifo = [deque() for _ in range(PORTS)]
        # the egress link layers give their free buffers once eg_ready rises
        self.eg_credit = [link_buffers] * PORTS
        self.link = [0] * PORTS
        self.delivered = [[] for _ in range(PORTS)]
        self.granted = [[0] * PORTS for _ in range(PORTS)]

    def step(self):
        # sample at phase 0
        ready = 0
        for j in range(PORTS):
            held = len(self.fifo[j]) + len(self.in_flight[j])
            if self.out_enable >> j & 1 and held < self.eg_limit:
                ready |= 1 << j
        requests = [0] * PORTS
        for i in range(PORTS):
            if self.in_enable >> i & 1:
                for j in range(PORTS):
                    if self.voq[i][j]:
                        requests[i] |= 1 << j
        first = priority_diagonal(self.epoch, self.lfsr, self.priority,
                                  self.fixed, self.offset)
        grant = wavefront(requests, ready, first)

        # egress FIFOs and their links
        for j in range(PORTS):
            self.fifo[j].extend(self.in_flight[j])
            self.in_flight[j] = []
            if self.fifo[j] and self.eg_credit[j] > 0:
                self.delivered[j].append(self.fifo[j].popleft())
                self.eg_credit[j] -= 1
                self.link[j] += 1
            if self.epoch % self.drain[j] == self.drain[j] - 1 and self.link[j]:
                self.link[j] -= 1
                self.eg_credit[j] = min(self.eg_credit[j] + 1, 255)

        # departures
        returned = [0] * PORTS
        for i, j in enumerate(grant):
            if j is not None:
                self.in_flight[j].append(self.voq[i][j].popleft())
                self.granted[i][j] += 1
                returned[i] += 1

        # arrivals, joining their VOQ at the end of the epoch
        for i in range(PORTS):
            if not self.sending or self.credits[i] == 0:
                continue
            j = self.traffic(i, self.sent[i], self.rng)
            cell = (i, j, self.sent[i])
            self.sent[i] += 1
            self.credits[i] -= 1
            self.slots[i] += 1
            if len(self.voq[i][j]) < self.voq_limit:
                self.voq[i][j].append(cell)
            else:
                self.drops[i] += 1
                returned[i] += 1

        # slots back to the free list, credits to the link layer
        for i in range(PORTS):
            self.slots[i] -= returned[i]
            self.credits[i] += returned[i]

        if self.epoch % 16 == 15:
            self.lfsr = lfsr_next(self.lfsr)
        self.epoch += 1
        self.check_invariants(grant, requests, ready)

    def check_invariants(self, grant, requests, ready):
        outputs = [j for j in grant if j is not None]
        if len(outputs) != len(set(outputs)):
            raise AssertionError(f"epoch {self.epoch}: an output granted twice")
        for i, j in enumerate(grant):
            if j is not None and not (requests[i] >> j & 1 and ready >> j & 1):
                raise AssertionError(f"epoch {self.epoch}: grant {i}->{j} "
                                     "without a request or a ready output")
        for i in range(PORTS):
            queued = sum(len(queue) for queue in self.voq[i])
            if self.credits[i] + self.slots[i] != CELLS:
                raise AssertionError(f"epoch {self.epoch}: port {i} credits "
                                     "and slots do not add up to CELLS")
            if self.slots[i] != queued:
                raise AssertionError(f"epoch {self.epoch}: port {i} holds "
                                     f"{self.slots[i]} slots for {queued} cells")
            for queue in self.voq[i]:
                if len(queue) > self.voq_limit:
                    raise AssertionError(f"epoch {self.epoch}: VOQ over limit")
        for j in range(PORTS):
            if len(self.fifo[j]) + len(self.in_flight[j]) > self.eg_limit:
                raise AssertionError(f"epoch {self.epoch}: FIFO {j} over limit")

    def run(self, epochs):
        for _ in range(epochs):
            self.step()

    def drop_summary(self):
        # DROP_SUMMARY: bit p is 1 while DROP[p] is not 0
        return sum(1 << p for p in range(PORTS) if self.drops[p])

    def clear_drops(self, port):
        self.drops[port] = 0

    def delivered_count(self):
        return sum(len(cells) for cells in self.delivered)


def throughput(traffic, warmup=256, window=2048, seed=1, **options):
    plane = Plane(traffic, seed=seed, **options)
    plane.run(warmup)
    before = plane.delivered_count()
    plane.run(window)
    cells = plane.delivered_count() - before
    return cells / (window * PORTS), plane


def shares(drain, offset, warmup=256, window=8192):
    """Grants to each input when all send to output 0, drained at 1/drain."""
    plane = Plane(hotspot_traffic, drain=[drain] + [1] * (PORTS - 1),
                  offset=offset)
    plane.run(warmup)
    before = [plane.granted[i][0] for i in range(PORTS)]
    plane.run(window)
    return [plane.granted[i][0] - before[i] for i in range(PORTS)]


# self-checks

def check_lfsr():
    value = lfsr_next(LFSR_SEED)
    period = 1
    while value != LFSR_SEED:
        value = lfsr_next(value)
        period += 1
        if period > 1 << 16:
            break
    return period == (1 << 16) - 1, f"LFSR period {period}"


def check_maximal(trials=3000):
    rng = random.Random(7)
    for _ in range(trials):
        density = rng.random()
        requests = [sum(1 << j for j in range(PORTS) if rng.random() < density)
                    for _ in range(PORTS)]
        ready = rng.getrandbits(PORTS)
        first = rng.randrange(PORTS)
        grant = wavefront(requests, ready, first)
        outputs = [j for j in grant if j is not None]
        if len(outputs) != len(set(outputs)):
            return False, f"output granted twice: {grant}"
        for i in range(PORTS):
            for j in range(PORTS):
                if not (requests[i] >> j & 1 and ready >> j & 1):
                    if grant[i] == j:
                        return False, f"grant {i}->{j} without request"
                    continue
                if grant[i] is None and j not in outputs:
                    return False, f"({i}, {j}) left free at diagonal {first}"
    return True, f"{trials} random request matrices, every match maximal"


def check_permutation(trials=500):
    rng = random.Random(11)
    for _ in range(trials):
        order = list(range(PORTS))
        rng.shuffle(order)
        requests = [1 << order[i] for i in range(PORTS)]
        grant = wavefront(requests, 0xFFFF, rng.randrange(PORTS))
        if grant != order:
            return False, f"permutation {order} matched as {grant}"
    return True, f"{trials} permutations fully matched"


def check_priority_order():
    # (0,0), (0,1), (1,1) with the priority on diagonal 1: one grant of two
    requests = [0b11, 0b10] + [0] * (PORTS - 2)
    grant = wavefront(requests, 0xFFFF, 1)
    expected = [1] + [None] * (PORTS - 1)
    return grant == expected, f"grant {grant[:2]} from diagonal 1"


def check_workload():
    rate, plane = throughput(workload_traffic)
    gbps = rate * PLANE_GBPS
    ok = gbps >= 435.0 and sum(plane.drops) == 0
    return ok, f"(i + k) mod 16 workload {gbps:.2f} Gb/s ({rate:.2%})"


def check_uniform():
    rate, plane = throughput(uniform_traffic, warmup=512, window=4096)
    ok = 0.94 <= rate <= 0.98
    return ok, f"uniform random {rate * PLANE_GBPS:.2f} Gb/s ({rate:.2%})"


def check_starvation():
    notes = []
    ok = True
    for drain in (2, 4, 8, 16):
        served = shares(drain, offset=True)
        fair = sum(served) / PORTS
        if min(served) < fair / 4:
            ok = False
        starved = sum(1 for count in served if count == 0)
        plain = shares(drain, offset=False)
        starved_plain = sum(1 for count in plain if count == 0)
        if starved_plain == 0:
            ok = False
        notes.append(f"1/{drain}: least {min(served)} of fair {fair:.0f}, "
                     f"{starved_plain} starve without offset")
    return ok, "; ".join(notes)


def check_order_and_loss():
    plane = Plane(uniform_traffic, seed=3, voq_limit=4)
    plane.run(2000)
    plane.sending = False
    plane.run(400)
    delivered = [cell for cells in plane.delivered for cell in cells]
    expected = sum(plane.sent) - sum(plane.drops)
    if len(delivered) != expected or len(set(delivered)) != len(delivered):
        return False, f"{len(delivered)} delivered, {expected} expected"
    last = {}
    for source, output, number in delivered:
        if last.get((source, output), -1) > number:
            return False, f"VOQ ({source}, {output}) out of order"
        last[(source, output)] = number
    if plane.credits != [CELLS] * PORTS:
        return False, f"credits {plane.credits} after draining"
    return True, (f"{len(delivered)} cells in VOQ order, "
                  f"{sum(plane.drops)} VOQ-limit drops, credits back to CELLS")


def check_enables():
    plane = Plane(uniform_traffic, in_enable=0xFFFE, out_enable=0x7FFF)
    plane.run(300)
    from_zero = sum(plane.granted[0])
    to_fifteen = sum(plane.granted[i][15] for i in range(PORTS))
    ok = from_zero == 0 and to_fifteen == 0
    return ok, f"{from_zero} grants from input 0, {to_fifteen} to output 15"


def check_drop_summary():
    # Ports 3, 6, 12 and 15 send to output 15, which is off, and the others
    # to their own output, so that only those four overflow their VOQ.
    chosen = 1 << 3 | 1 << 6 | 1 << 12 | 1 << 15

    def traffic(port, count, rng):
        return 15 if chosen >> port & 1 else port

    plane = Plane(traffic, voq_limit=4, out_enable=0x7FFF)
    plane.run(100)
    plane.sending = False
    plane.run(16)
    before = plane.drop_summary()
    plane.clear_drops(6)
    cleared = plane.drop_summary()
    plane.sending = True
    plane.run(16)
    after = plane.drop_summary()
    ok = before == chosen and cleared == chosen & ~(1 << 6) and after == chosen
    return ok, (f"DROP_SUMMARY {before:04X} with four ports overflowing, "
                f"{cleared:04X} after clearing DROP[6], {after:04X} after more drops")


CHECKS = [
    ("lfsr", check_lfsr),
    ("maximal", check_maximal),
    ("permutation", check_permutation),
    ("priority order", check_priority_order),
    ("workload", check_workload),
    ("uniform", check_uniform),
    ("starvation", check_starvation),
    ("order and loss", check_order_and_loss),
    ("enables", check_enables),
    ("drop summary", check_drop_summary),
]


def run_checks():
    failed = 0
    for name, check in CHECKS:
        try:
            ok, note = check()
        except AssertionError as error:
            ok, note = False, str(error)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {note}")
        failed += not ok
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return failed == 0


def report():
    rate, _ = throughput(workload_traffic)
    print(f"workload (i + k) mod 16: {rate * PLANE_GBPS:.2f} Gb/s, "
          f"{rate:.2%} of {PLANE_GBPS:.1f}")
    rate, plane = throughput(uniform_traffic, warmup=512, window=4096)
    print(f"uniform random, full load: {rate * PLANE_GBPS:.2f} Gb/s, "
          f"{rate:.2%}, {sum(plane.drops)} VOQ-limit drops")
    print()
    print("all inputs to output 0, grants per input over 8192 epochs")
    print(f"{'drain':>6} {'offset':>7} {'grants':>7} {'least':>6} "
          f"{'most':>5} {'starved':>8} {'fairness':>9}")
    for drain in (1, 2, 4, 8, 16):
        for offset in (True, False):
            served = shares(drain, offset)
            total = sum(served)
            jain = total * total / (PORTS * sum(n * n for n in served))
            starved = sum(1 for count in served if count == 0)
            print(f"{'1/' + str(drain):>6} {'yes' if offset else 'no':>7} "
                  f"{total:>7} {min(served):>6} {max(served):>5} "
                  f"{starved:>8} {jain:>9.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="run the self-checks, exit 1 on a failure")
    parser.add_argument("--report", action="store_true",
                        help="print throughput and fairness figures")
    args = parser.parse_args()
    if not args.check and not args.report:
        parser.error("give --check or --report")
    ok = True
    if args.check:
        ok = run_checks()
    if args.report:
        report()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
