#!/usr/bin/env python3
"""Cycle model of the snoop filter's request, result and eviction flow control."""

import argparse
import collections
import dataclasses
import multiprocessing
import random
import sys

PORTS = 4
SLICES = 8
OUTPUT_SKID = 2
INGRESS_ENTRIES = 2

OPERATIONS = (
    ("LOOKUP", 0.40),
    ("ADD", 0.30),
    ("REMOVE", 0.15),
    ("REMOVE_LAST", 0.10),
    ("CLAIM", 0.05),
)
ALLOCATING = ("ADD", "CLAIM")
ALLOCATING_SHARE = sum(share for name, share in OPERATIONS if name in ALLOCATING)

# request fields
PORT = 0
SLICE = 1
ALLOCATES = 2
EVICTS = 3
SEQUENCE = 4
ACCEPTED = 5


class ModelError(Exception):
    pass


@dataclasses.dataclass
class Settings:
    result_depth: int = 8
    evict_share: float = 0.0
    cycles: int = 20000
    warmup: int = 2000
    seed: int = 1
    input_depth: int = 4
    evict_depth: int = 4
    dispatch_depth: int = 16
    result_landing: int = 4
    evict_landing: int = 2
    one_pass: bool = False
    iterations: int = 2
    registered_allocation: bool = True
    second_round_oldest: bool = False
    input_credit_wait: bool = False
    result_credit_bypass: bool = False
    long_eviction_loops: bool = False
    stalled_port: int = -1
    request_gap: int = 0
    single_slice: bool = False


@dataclasses.dataclass
class Figures:
    throughput: float
    evictions: float
    mean_latency: float
    minimum_latency: int
    maximum_latency: int
    last_accepted: list


class Source:
    """Request stream of one port."""

    def __init__(self, settings, port):
        self.random = random.Random(f"{settings.seed}-{port}")
        self.single_slice = settings.single_slice
        self.evict_probability = settings.evict_share / ALLOCATING_SHARE
        self.thresholds = []
        total = 0.0
        for name, share in OPERATIONS:
            total += share
            self.thresholds.append((total, name in ALLOCATING))
        self.next_request = self.draw()

    def draw(self):
        if self.single_slice:
            return 0, True, True
        slice_number = self.random.randrange(SLICES)
        pick = self.random.random()
        allocates = self.thresholds[-1][1]
        for threshold, allocating in self.thresholds:
            if pick < threshold:
                allocates = allocating
                break
        evicts = allocates and self.random.random() < self.evict_probability
        return slice_number, allocates, evicts


class Model:

    def __init__(self, settings):
        if not 0.0 <= settings.evict_share <= ALLOCATING_SHARE:
            raise ValueError(f"eviction share must lie in 0 to {ALLOCATING_SHARE:.2f}")
        self.settings = settings
        self.sources = [Source(settings, port) for port in range(PORTS)]
        self.sequence = [0] * PORTS
        self.next_valid = [0] * PORTS

        # hub, request side
        self.ingress = [collections.deque() for port in range(PORTS)]
        self.ingress_ready = [True] * PORTS
        self.dispatch = [[collections.deque() for index in range(SLICES)] for port in range(PORTS)]
        self.dispatch_count = [0] * PORTS
        self.grant_pointer = [0] * SLICES
        self.input_credit = [settings.input_depth] * SLICES
        self.input_credit_hub = [False] * SLICES
        self.hub_issue = [None] * SLICES
        self.hub_link = [None] * SLICES

        # slices
        self.phase = 0
        self.slice_input = [None] * SLICES
        self.input_credit_slice = [False] * SLICES
        self.fifo = [collections.deque() for index in range(SLICES)]
        self.stage0 = [None] * SLICES
        self.stage1 = [None] * SLICES
        self.stage2 = [None] * SLICES
        self.result_queue = [collections.deque() for index in range(SLICES)]
        self.result_count = [0] * SLICES
        self.result_credit = [settings.result_landing] * SLICES
        self.result_credit_slice = [False] * SLICES
        self.result_link = [None] * SLICES
        self.eviction_records = [collections.deque() for index in range(SLICES)]
        self.eviction_sent = [0] * SLICES
        self.eviction_count = [0] * SLICES
        self.eviction_credit = [settings.evict_landing] * SLICES
        self.eviction_credit_slice = [False] * SLICES
        self.eviction_done_slice = [False] * SLICES
        self.eviction_link = [None] * SLICES

        # hub, result and eviction side
        self.result_landing = [collections.deque() for index in range(SLICES)]
        self.result_credit_hub = [False] * SLICES
        self.merge_pointer = [0] * PORTS
        self.output = [collections.deque() for port in range(PORTS)]
        self.eviction_landing = [collections.deque() for index in range(SLICES)]
        self.eviction_credit_hub = [False] * SLICES
        self.eviction_done_hub = [False] * SLICES
        self.binv_pointer = 0
        self.binv_output = collections.deque()

        # statistics
        self.accepted = 0
        self.delivered = 0
        self.evictions_made = 0
        self.evictions_freed = 0
        self.window_accepted = 0
        self.window_evictions = 0
        self.window_latency = 0
        self.window_delivered = 0
        self.minimum_latency = None
        self.maximum_latency = None
        self.last_accepted = [-1] * PORTS
        self.last_sequence = [[-1] * SLICES for port in range(PORTS)]

    def port_valid(self, port, cycle):
        if self.settings.single_slice:
            return port == 0
        gap = self.settings.request_gap
        if gap == 0:
            return True
        return port == 0 and cycle >= self.next_valid[port]

    def deliver(self, request, cycle, counting):
        port = request[PORT]
        index = request[SLICE]
        if request[SEQUENCE] <= self.last_sequence[port][index]:
            raise ModelError(f"cycle {cycle}: port {port} slice {index} result out of order")
        self.last_sequence[port][index] = request[SEQUENCE]
        self.delivered += 1
        latency = cycle - request[ACCEPTED]
        if self.minimum_latency is None or latency < self.minimum_latency:
            self.minimum_latency = latency
        if self.maximum_latency is None or latency > self.maximum_latency:
            self.maximum_latency = latency
        if counting:
            self.window_latency += latency
            self.window_delivered += 1

    def step(self, cycle):
        settings = self.settings
        counting = cycle >= settings.warmup

        # result ports and merge
        landing_popped = [False] * SLICES
        for port in range(PORTS):
            output = self.output[port]
            space = len(output) < OUTPUT_SKID
            if output and port != settings.stalled_port:
                self.deliver(output.popleft(), cycle, counting)
            if not space:
                continue
            pointer = self.merge_pointer[port]
            for offset in range(SLICES):
                index = (pointer + offset) % SLICES
                landing = self.result_landing[index]
                if landing and landing[0][PORT] == port and not landing_popped[index]:
                    output.append(landing.popleft())
                    landing_popped[index] = True
                    self.merge_pointer[port] = (index + 1) % SLICES
                    break

        # back-invalidation port and arbiter
        eviction_popped = [False] * SLICES
        done = [False] * SLICES
        space = len(self.binv_output) < OUTPUT_SKID
        if self.binv_output:
            record = self.binv_output.popleft()
            done[record[SLICE]] = True
            if counting:
                self.window_evictions += 1
        if space:
            for offset in range(SLICES):
                index = (self.binv_pointer + offset) % SLICES
                landing = self.eviction_landing[index]
                if landing:
                    self.binv_output.append(landing.popleft())
                    eviction_popped[index] = True
                    self.binv_pointer = (index + 1) % SLICES
                    break

        # slices and their links
        phase_open = self.phase == 0
        input_credit_returns = [False] * SLICES
        for index in range(SLICES):

            # returns, registered at both ends
            result_credit_return = self.result_credit_slice[index]
            self.result_credit_slice[index] = self.result_credit_hub[index]
            self.result_credit_hub[index] = landing_popped[index]
            eviction_credit_return = self.eviction_credit_slice[index]
            self.eviction_credit_slice[index] = self.eviction_credit_hub[index]
            self.eviction_credit_hub[index] = eviction_popped[index]
            eviction_done = self.eviction_done_slice[index]
            self.eviction_done_slice[index] = self.eviction_done_hub[index]
            self.eviction_done_hub[index] = done[index]

            # landing buffers
            if self.result_link[index] is not None:
                landing = self.result_landing[index]
                landing.append(self.result_link[index])
                if len(landing) > settings.result_landing:
                    raise ModelError(f"cycle {cycle}: result landing {index} overflows")
            if self.eviction_link[index] is not None:
                landing = self.eviction_landing[index]
                landing.append(self.eviction_link[index])
                if len(landing) > settings.evict_landing:
                    raise ModelError(f"cycle {cycle}: eviction landing {index} overflows")

            # issue decision on registered counts
            fifo = self.fifo[index]
            arriving = self.slice_input[index]
            waiting = fifo[0] if fifo else arriving
            head = waiting if phase_open else None
            eviction_room = self.eviction_count[index] < settings.evict_depth
            if not settings.long_eviction_loops:
                eviction_room = eviction_room or eviction_done
            issue = (
                head is not None
                and self.result_count[index] < settings.result_depth
                and (not head[ALLOCATES] or eviction_room)
            )

            # credits counted in their own cycle
            if settings.result_credit_bypass:
                self.result_credit[index] += result_credit_return
                result_credit_return = False
            if not settings.long_eviction_loops:
                self.eviction_credit[index] += eviction_credit_return
                eviction_credit_return = False

            # result push, freeing the queue entry
            queue = self.result_queue[index]
            if queue and self.result_credit[index] > 0:
                self.result_link[index] = queue.popleft()
                self.result_credit[index] -= 1
                self.result_count[index] -= 1
            else:
                self.result_link[index] = None
            if result_credit_return:
                self.result_credit[index] += 1

            # S2 eviction record, sendable at once
            request = self.stage2[index]
            records = self.eviction_records[index]
            pushed = request is not None and request[EVICTS]
            if pushed:
                records.append(request)
                self.evictions_made += 1
            unsent = len(records) - self.eviction_sent[index]
            if pushed and settings.long_eviction_loops:
                unsent -= 1

            # eviction push; a sent record stays held until its handshake is reported
            if unsent > 0 and self.eviction_credit[index] > 0:
                self.eviction_link[index] = records[self.eviction_sent[index]]
                self.eviction_sent[index] += 1
                self.eviction_credit[index] -= 1
            else:
                self.eviction_link[index] = None
            if eviction_credit_return:
                self.eviction_credit[index] += 1
            if eviction_done:
                if self.eviction_sent[index] == 0:
                    raise ModelError(f"cycle {cycle}: slice {index} done for a record not sent")
                records.popleft()
                self.evictions_freed += 1
                self.eviction_sent[index] -= 1
                self.eviction_count[index] -= 1

            # S2 result, and release of an unused eviction entry
            if request is not None:
                queue.append(request)
                if request[ALLOCATES] and not request[EVICTS]:
                    self.eviction_count[index] -= 1
            self.stage2[index] = self.stage1[index]
            self.stage1[index] = self.stage0[index]

            # issue from the FIFO, or straight from the input register
            if issue:
                if fifo:
                    self.stage0[index] = fifo.popleft()
                else:
                    self.stage0[index] = arriving
                    arriving = None
                self.result_count[index] += 1
                if head[ALLOCATES]:
                    self.eviction_count[index] += 1
            else:
                self.stage0[index] = None

            # input credit return
            input_credit_returns[index] = self.input_credit_hub[index]
            self.input_credit_hub[index] = self.input_credit_slice[index]
            self.input_credit_slice[index] = issue

            # slice input register to FIFO
            if arriving is not None:
                fifo.append(arriving)
                if len(fifo) > settings.input_depth:
                    raise ModelError(f"cycle {cycle}: input FIFO {index} overflows")
            self.slice_input[index] = self.hub_link[index]

        # allocator
        dispatch_space = [count < settings.dispatch_depth for count in self.dispatch_count]
        offers = []
        for port in range(PORTS):
            buffers = self.dispatch[port]
            if settings.one_pass:
                heads = [(buffers[index][0][SEQUENCE], index) for index in range(SLICES) if buffers[index]]
                offers.append({min(heads)[1]} if heads else set())
            else:
                offers.append({index for index in range(SLICES) if buffers[index]})
        # An input credit is usable in the cycle it returns to the hub.
        if not settings.input_credit_wait:
            for index in range(SLICES):
                self.input_credit[index] += input_credit_returns[index]
                input_credit_returns[index] = False

        # The allocation is registered, and the payload goes onto the link
        # register one cycle after the grant.
        issued = [None] * SLICES
        matched_ports = set()
        for iteration in range(settings.iterations):

            # grant, one port per slice with a credit
            grants = [[] for port in range(PORTS)]
            for index in range(SLICES):
                if self.input_credit[index] == 0 or issued[index] is not None:
                    continue
                pointer = self.grant_pointer[index]
                for offset in range(PORTS):
                    port = (pointer + offset) % PORTS
                    if port not in matched_ports and index in offers[port]:
                        grants[port].append(index)
                        break

            # Accept: the oldest granted entry in the first round. In the
            # second round a port takes its lowest-numbered granting slice.
            for port in range(PORTS):
                if not grants[port]:
                    continue
                buffers = self.dispatch[port]
                if iteration == 0 or settings.second_round_oldest:
                    index = min(grants[port], key=lambda granted: buffers[granted][0][SEQUENCE])
                else:
                    index = min(grants[port])
                issued[index] = buffers[index].popleft()
                self.dispatch_count[port] -= 1
                self.input_credit[index] -= 1
                matched_ports.add(port)
                # Pointers move on first-round accepts only, so they stay spread out under load.
                if iteration == 0:
                    self.grant_pointer[index] = (port + 1) % PORTS
        for index in range(SLICES):
            if input_credit_returns[index]:
                self.input_credit[index] += 1
            if settings.registered_allocation:
                self.hub_link[index] = self.hub_issue[index]
                self.hub_issue[index] = issued[index]
            else:
                self.hub_link[index] = issued[index]

        # ingress and request ports
        for port in range(PORTS):
            ingress = self.ingress[port]
            if ingress and dispatch_space[port]:
                request = ingress.popleft()
                self.dispatch[port][request[SLICE]].append(request)
                self.dispatch_count[port] += 1
            if self.ingress_ready[port] and self.port_valid(port, cycle):
                source = self.sources[port]
                slice_number, allocates, evicts = source.next_request
                ingress.append((port, slice_number, allocates, evicts, self.sequence[port], cycle))
                source.next_request = source.draw()
                self.sequence[port] += 1
                self.accepted += 1
                self.last_accepted[port] = cycle
                self.next_valid[port] = cycle + self.settings.request_gap
                if counting:
                    self.window_accepted += 1
            self.ingress_ready[port] = len(ingress) < INGRESS_ENTRIES

        self.phase ^= 1

    def check(self, cycle):
        settings = self.settings

        # requests in equal results out plus in flight
        in_flight = sum(len(ingress) for ingress in self.ingress) + sum(self.dispatch_count)
        in_flight += sum(len(output) for output in self.output)
        for index in range(SLICES):
            stages = (self.stage0[index], self.stage1[index], self.stage2[index])
            pipeline = [request for request in stages if request is not None]
            links = [request for request in (self.hub_issue[index], self.hub_link[index], self.slice_input[index],
                                             self.result_link[index])
                     if request is not None]
            in_flight += len(pipeline) + len(links) + len(self.fifo[index])
            in_flight += len(self.result_queue[index]) + len(self.result_landing[index])

            # reservations recounted
            if self.result_count[index] != len(self.result_queue[index]) + len(pipeline):
                raise ModelError(f"cycle {cycle}: slice {index} result reservations miscounted")
            allocating = sum(1 for request in pipeline if request[ALLOCATES])
            if self.eviction_count[index] != len(self.eviction_records[index]) + allocating:
                raise ModelError(f"cycle {cycle}: slice {index} eviction reservations miscounted")
            if self.eviction_count[index] > settings.evict_depth:
                raise ModelError(f"cycle {cycle}: slice {index} eviction reservations exceed the queue")

            # credits conserved
            held = self.input_credit[index] + self.input_credit_hub[index] + self.input_credit_slice[index]
            held += len(self.fifo[index]) + (self.hub_issue[index] is not None) + (self.hub_link[index] is not None)
            held += self.slice_input[index] is not None
            if held != settings.input_depth:
                raise ModelError(f"cycle {cycle}: slice {index} input credits lost")
            held = self.result_credit[index] + self.result_credit_hub[index] + self.result_credit_slice[index]
            held += len(self.result_landing[index]) + (self.result_link[index] is not None)
            if held != settings.result_landing:
                raise ModelError(f"cycle {cycle}: slice {index} result credits lost")
            held = self.eviction_credit[index] + self.eviction_credit_hub[index] + self.eviction_credit_slice[index]
            held += len(self.eviction_landing[index]) + (self.eviction_link[index] is not None)
            if held != settings.evict_landing:
                raise ModelError(f"cycle {cycle}: slice {index} eviction credits lost")

            # sent records are on their way or waiting for done
            copies = len(self.eviction_landing[index]) + (self.eviction_link[index] is not None)
            copies += sum(1 for record in self.binv_output if record[SLICE] == index)
            copies += self.eviction_done_hub[index] + self.eviction_done_slice[index]
            if copies != self.eviction_sent[index]:
                raise ModelError(f"cycle {cycle}: slice {index} eviction records lost")

        if self.accepted != self.delivered + in_flight:
            raise ModelError(
                f"cycle {cycle}: {self.accepted} requests in, {self.delivered} results out, {in_flight} in flight")
        held = sum(len(records) for records in self.eviction_records)
        if self.evictions_made != self.evictions_freed + held:
            raise ModelError(f"cycle {cycle}: {self.evictions_made} evictions made, "
                             f"{self.evictions_freed} freed, {held} held")

    def run(self):
        settings = self.settings
        for cycle in range(settings.cycles):
            self.step(cycle)
            if cycle % 128 == 127:
                self.check(cycle)
        self.check(settings.cycles)
        window = settings.cycles - settings.warmup
        mean_latency = self.window_latency / self.window_delivered if self.window_delivered else float("nan")
        return Figures(
            throughput=self.window_accepted / window,
            evictions=self.window_evictions / window,
            mean_latency=mean_latency,
            minimum_latency=self.minimum_latency,
            maximum_latency=self.maximum_latency,
            last_accepted=list(self.last_accepted),
        )


def simulate(settings, **changes):
    return Model(dataclasses.replace(settings, **changes)).run()


def run_all(settings, jobs, processes):
    runs = [dataclasses.replace(settings, **changes) for changes in jobs]
    with multiprocessing.Pool(processes) as pool:
        return pool.map(run_settings, runs)


def run_settings(settings):
    return Model(settings).run()


def quiet_latency(settings):
    # One request at a time on port 0; the odd gap meets both read-slot phases.
    figures = simulate(settings, request_gap=41, cycles=2000, warmup=0, evict_share=0.0, stalled_port=-1)
    return figures.minimum_latency, figures.maximum_latency


def print_table(title, headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


DEPTHS = (4, 8, 12)
SHARES = (0.0, 0.25)
SWEEP = (0.0, 0.10, 0.20, 0.25, 0.28, 0.30, 0.32, 0.35)
VARIANTS = (
    ("as built", {}),
    ("plan: one round, DISPATCH_DEPTH 12, RESULT_LANDING 3",
     {"iterations": 1, "dispatch_depth": 12, "result_landing": 3}),
    ("2-entry result landing", {"result_landing": 2}),
    ("one offer per port", {"one_pass": True}),
    ("one allocator round", {"iterations": 1}),
    ("second round accepts the oldest entry", {"second_round_oldest": True}),
    ("allocation in the cycle of the grant", {"registered_allocation": False}),
    ("input credits usable a cycle after they return", {"input_credit_wait": True}),
    ("INPUT_DEPTH 8", {"input_depth": 8}),
    ("EVICT_DEPTH 8, EVICT_LANDING 3", {"evict_depth": 8, "evict_landing": 3}),
    ("eviction loops of 10 and 5 cycles", {"long_eviction_loops": True}),
    ("result credits usable at once", {"result_credit_bypass": True}),
)
VARIANT_COLUMNS = ((4, 0.0), (4, 0.25), (8, 0.25))
EVICT_SIZES = ((4, 2, False), (3, 2, False), (4, 1, False), (4, 2, True), (8, 3, True))
EVICTING_STREAM = {"single_slice": True, "cycles": 2200, "warmup": 200}


def table(settings, processes):
    depth_jobs = [{"result_depth": depth, "evict_share": share} for depth in DEPTHS for share in SHARES]
    sweep_jobs = [{"evict_share": share} for share in SWEEP]
    stalled_jobs = [{"stalled_port": 0}]
    variant_jobs = [dict(changes, result_depth=depth, evict_share=share)
                    for name, changes in VARIANTS for depth, share in VARIANT_COLUMNS]
    stream_jobs = [dict(EVICTING_STREAM, evict_depth=depth, evict_landing=landing, long_eviction_loops=long)
                   for depth, landing, long in EVICT_SIZES]
    results = iter(run_all(settings, depth_jobs + sweep_jobs + stalled_jobs + variant_jobs + stream_jobs, processes))

    print(f"{settings.cycles} cycles, warm-up {settings.warmup}, seed {settings.seed}, four saturated ports")
    print()

    # throughput by result-queue depth
    rows = []
    for depth in DEPTHS:
        row = [depth]
        for share in SHARES:
            figures = next(results)
            row += [f"{figures.throughput:.3f}", f"{figures.mean_latency:.1f}"]
        rows.append(row)
    print_table("Requests per cycle, and mean latency in cycles under load",
                ["RESULT_DEPTH", "no evict", "latency", "25% evict", "latency"], rows)

    # back-invalidation bound
    rows = []
    for share in SWEEP:
        figures = next(results)
        bound = f"{1.0 / share:.2f}" if share else "-"
        rows.append([f"{share:.2f}", f"{figures.throughput:.3f}", f"{figures.evictions:.3f}", bound])
    print_table(f"Eviction share at RESULT_DEPTH {settings.result_depth}",
                ["evict share", "requests", "evictions", "1 / share"], rows)

    # stalled result port
    figures = next(results)
    stops = ", ".join(str(cycle) for cycle in figures.last_accepted)
    print_table(f"Result port 0 held not ready at RESULT_DEPTH {settings.result_depth}",
                ["requests after warm-up", "last accepted cycle, ports 0 to 3"],
                [[f"{figures.throughput:.3f}", stops]])

    # plan's variants and buffer sizes
    rows = []
    for name, changes in VARIANTS:
        row = [name]
        for column in VARIANT_COLUMNS:
            row.append(f"{next(results).throughput:.3f}")
        rows.append(row)
    headers = ["variant"] + [f"depth {depth}, {share:.0%} evict" for depth, share in VARIANT_COLUMNS]
    print_table("Variants, requests per cycle", headers, rows)

    # one slice, every request evicting
    rows = []
    for depth, landing, long in EVICT_SIZES:
        loops = "10 and 5 cycles" if long else "8 and 4 cycles"
        rows.append([depth, landing, loops, f"{next(results).throughput:.3f}"])
    print_table("Port 0 sends every request to slice 0, and every request evicts (2,000 cycles after 200)",
                ["EVICT_DEPTH", "EVICT_LANDING", "entry and credit loops", "requests"], rows)

    minimum, maximum = quiet_latency(settings)
    print(f"No-contention latency, request handshake to result valid: {minimum} to {maximum} cycles")


def eviction_sizes(settings):
    sizes = f"EVICT_DEPTH {settings.evict_depth}, EVICT_LANDING {settings.evict_landing}"
    if settings.long_eviction_loops:
        sizes += ", long eviction loops"
    return sizes


def self_check(settings, processes):

    # accounting, order and credits are checked inside every run
    jobs = [
        {"result_depth": 8, "evict_share": 0.25},
        {"result_depth": 8, "evict_share": 0.25, "one_pass": True},
        {"result_depth": 8, "evict_share": 0.25, "stalled_port": 0},
        EVICTING_STREAM,
    ]
    try:
        decided, one_pass, stalled, evicting = run_all(settings, jobs, processes)
        minimum, maximum = quiet_latency(settings)
    except ModelError as error:
        print(f"FAIL accounting: {error}")
        return 1
    print("PASS accounting, order and credits in five runs")

    failures = 0
    if one_pass.throughput < decided.throughput - 0.1:
        print(f"PASS one offer per port drops throughput from {decided.throughput:.3f} to {one_pass.throughput:.3f}")
    else:
        print(f"FAIL one offer per port gives {one_pass.throughput:.3f} against {decided.throughput:.3f}")
        failures += 1

    if stalled.throughput == 0.0:
        print("PASS a result port held not ready stops every request port")
    else:
        print(f"FAIL a result port held not ready still passes {stalled.throughput:.3f} requests a cycle")
        failures += 1

    sizes = eviction_sizes(settings)
    if evicting.throughput >= 0.49:
        print(f"PASS one slice with every request evicting takes {evicting.throughput:.3f} requests a cycle at {sizes}")
    else:
        print(f"FAIL one slice with every request evicting takes {evicting.throughput:.3f} requests a cycle at {sizes}, "
              f"not one every two cycles")
        failures += 1

    if maximum is not None and maximum <= 14:
        print(f"PASS no-contention latency {minimum} to {maximum} cycles")
    else:
        print(f"FAIL no-contention latency {minimum} to {maximum} cycles")
        failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=8, help="RESULT_DEPTH")
    parser.add_argument("--evict", type=float, default=0.0, help="share of requests that evict")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--input-depth", type=int, default=4)
    parser.add_argument("--evict-depth", type=int, default=4)
    parser.add_argument("--dispatch-depth", type=int, default=16)
    parser.add_argument("--result-landing", type=int, default=4)
    parser.add_argument("--evict-landing", type=int, default=2)
    parser.add_argument("--one-pass", action="store_true", help="each port offers only its oldest entry")
    parser.add_argument("--iterations", type=int, default=2, help="allocator grant and accept rounds")
    parser.add_argument("--unregistered-allocation", action="store_true",
                        help="the payload goes onto the link in the cycle of the grant")
    parser.add_argument("--second-round-oldest", action="store_true",
                        help="the second allocator round accepts the oldest granted entry")
    parser.add_argument("--input-credit-wait", action="store_true",
                        help="a returned input credit is usable a cycle after it arrives")
    parser.add_argument("--result-credit-bypass", action="store_true",
                        help="a returned result credit is usable in the cycle it arrives")
    parser.add_argument("--long-eviction-loops", action="store_true",
                        help="an eviction record, a returned eviction credit and a freed eviction entry "
                             "each wait a cycle before use")
    parser.add_argument("--stalled-port", type=int, default=-1, help="result port held not ready")
    parser.add_argument("--single-slice", action="store_true",
                        help="port 0 alone sends every request to slice 0, and every request evicts")
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    if arguments.warmup >= arguments.cycles:
        parser.error("--warmup must be below --cycles")
    settings = Settings(
        result_depth=arguments.depth,
        evict_share=arguments.evict,
        cycles=arguments.cycles,
        warmup=arguments.warmup,
        seed=arguments.seed,
        input_depth=arguments.input_depth,
        evict_depth=arguments.evict_depth,
        dispatch_depth=arguments.dispatch_depth,
        result_landing=arguments.result_landing,
        evict_landing=arguments.evict_landing,
        one_pass=arguments.one_pass,
        iterations=arguments.iterations,
        registered_allocation=not arguments.unregistered_allocation,
        second_round_oldest=arguments.second_round_oldest,
        input_credit_wait=arguments.input_credit_wait,
        result_credit_bypass=arguments.result_credit_bypass,
        long_eviction_loops=arguments.long_eviction_loops,
        stalled_port=arguments.stalled_port,
    )

    if arguments.check:
        return self_check(settings, arguments.processes)
    if arguments.table:
        table(settings, arguments.processes)
        return 0
    if arguments.single_slice:
        figures = simulate(settings, **EVICTING_STREAM)
        print(f"One slice, every request evicting, {eviction_sizes(settings)}: "
              f"{figures.throughput:.3f} requests per cycle")
        return 0
    figures = Model(settings).run()
    minimum, maximum = quiet_latency(settings)
    print(f"RESULT_DEPTH {settings.result_depth}, evict share {settings.evict_share:.2f}: "
          f"{figures.throughput:.3f} requests per cycle, {figures.evictions:.3f} evictions per cycle, "
          f"mean latency {figures.mean_latency:.1f}, no-contention latency {minimum} to {maximum} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
