import argparse
import heapq
import math
import os
import subprocess
import sys
from collections import OrderedDict

from model import saca_model as sm
from model import workloads as wl

PIPE = 4
AHEAD = 2
PREFIX = 3
SEED_LATENCY = 3
CLEAR_AFTER_RESET = 256


class Schedule:
    defaults = OrderedDict(
        counting="single",
        skip=True,
        forwarding=True,
        chain_cycles=(2, 5),
        left_symbol=True,
        overlap_send=False,
        seeding="separate",
        map_store="counts",
        map_during_naming=False,
        engine_receive="memory",
        seed_bucket="walk",
        naming_buffer=4,
        deep_spacing=1.5,
    )

    def __init__(self, **options):
        for key, value in self.defaults.items():
            setattr(self, key, options.pop(key, value))
        if options:
            raise ValueError("unknown schedule options %s" % sorted(options))

    def changed(self, **options):
        merged = {key: getattr(self, key) for key in self.defaults}
        merged.update(options)
        return Schedule(**merged)


def ceil_div(a, b):
    return -(-a // b)


def prefix_cycles(entries, per_cycle):
    return ceil_div(max(entries, 1), per_cycle) + PREFIX


class ScanResult:
    def __init__(self, cycles, steps, chains, flushes, extra_reads):
        self.cycles = cycles
        self.steps = steps
        self.chains = chains
        self.flushes = flushes
        self.extra_reads = extra_reads


def scan_timing(level, scan_id, width, word, spacing, schedule, group_ready=None, port=None,
                write_back=False, text_in_banks=False):
    """Cycle count of one induce scan through the six-stage pipeline.

    Times are those of stage 5 (bucket loop). A step reads its slot when the slot's group is
    fetched. A step that read a slot before an older step's write to it resolved is flushed and
    fetched again after the write, unless the write lands in the next slot in scan order and
    forwarding is on."""
    n = level.n
    steps = level.scans[scan_id]
    ascending = scan_id in (sm.SCAN_FIRST_L, sm.SCAN_FINAL_L)
    last_group = (n - 1) // width

    def position(slot):
        if slot == sm.NONE:
            return -1
        return slot if ascending else n - 1 - slot

    def group(slot):
        return slot // width if ascending else last_group - slot // width

    work = []
    writer = []
    last_writer = {}
    for step in steps:
        if step.read_slot == sm.NONE or step.induces or not schedule.skip:
            writer.append(last_writer.get(step.read_slot))
            work.append(step)
            if step.induces:
                last_writer[step.write_slot] = len(work) - 1

    t5 = []
    bank = [0] * width
    fetch_time = {}
    fetched = -1
    next_fetch = 0
    last = -spacing
    chains = flushes = extra_reads = 0
    for k, step in enumerate(work):
        if step.read_slot == sm.NONE:
            t5.append(max(PIPE, last + spacing))
            last = t5[-1]
            continue
        g = group(step.read_slot)
        while fetched < g:
            fetched += 1
            ready = max(next_fetch, math.floor(last) - PIPE - AHEAD)
            if group_ready is not None:
                ready = max(ready, group_ready(fetched))
            fetch_time[fetched] = ready
            next_fetch = ready + 1
            bank = [b + 1 for b in bank]
        w = writer[k]
        chained = (w is not None and w == k - 1 and schedule.forwarding
                   and position(step.read_slot) == position(work[k - 1].read_slot) + 1)
        if chained:
            near, boundary = schedule.chain_cycles
            cost = near if step.value % word else boundary
            t = t5[k - 1] + max(cost, spacing)
            chains += 1
        else:
            if w is not None and fetch_time[g] <= t5[w]:
                flushes += 1
                refetch = math.floor(t5[w]) + 1
                fetch_time[g] = refetch
                fetched = g
                next_fetch = refetch + 1
                bank = [b + 1 for b in bank]
            t1 = max(fetch_time[g], last + spacing - PIPE)
            if port is not None and step.induces:
                while math.ceil(t1) + 2 in port:
                    t1 += 1
            t = max(t1 + PIPE, last + spacing)

        # the bwt byte of an lms suffix whose predecessor is in the previous text word
        if (not schedule.left_symbol and scan_id == sm.SCAN_FINAL_S and step.induces
                and level.lms[step.written]
                and step.written % word == 0):
            extra_reads += 1
            t += 1
        if step.induces:
            bank[step.write_slot % width] += 1
            if text_in_banks:
                bank[step.written % width] += 1
        if write_back and not schedule.left_symbol:
            bank[step.read_slot % width] += 1
        t5.append(t)
        last = t
    end_fetch = next_fetch + (last_group - fetched)
    bank = [b + (last_group - fetched) for b in bank]
    cycles = math.ceil(max(last + 2, end_fetch + PIPE, max(bank) + PIPE + 2))
    return ScanResult(cycles, len(work), chains, flushes, extra_reads)


def substring_words(level, p, word):
    last = min(sm.lms_substring_end(level, p), level.n - 1)
    return last // word - p // word + 1


def common_prefix(level, a, b):
    text, stype, n = level.text, level.stype, level.n
    d = 0
    while a + d < n and b + d < n and text[a + d] == text[b + d] and stype[a + d] == stype[b + d]:
        d += 1
    return d


def naming_timing(level, width, word, buffer_words):
    """Completion time of each name, the sorted lms entries arriving from the suffix-array scan."""
    slot_of = {}
    for slot, p in enumerate(level.first_sa):
        if p != sm.EMPTY and level.lms[p]:
            slot_of[p] = slot
    t = 0
    done = []
    previous = None
    for p in level.naming_order:
        ready = slot_of[p] // width + 2
        words = substring_words(level, p, word)
        extra = 0
        if previous is not None:
            reach = min(common_prefix(level, previous, p), level.n - 1 - previous)
            need = (previous + reach) // word - previous // word + 1
            extra = max(0, min(need, substring_words(level, previous, word)) - buffer_words)
        t = max(t, ready) + words + extra + 1
        done.append(t)
        previous = p
    return done


def first_repeat(level, done):
    for k, fresh in enumerate(level.new_name):
        if not fresh:
            return done[k]
    return None


def seed_times(arrivals, reads_per_seed, shared_word=False):
    """Text-port cycles and placement times of the final seeds."""
    port = set()
    placed = []
    cursor = 0
    for k, arrival in enumerate(arrivals):
        if shared_word and k % 2 == 1:
            placed.append(placed[-1])
            continue
        t = max(arrival + 1, cursor)
        while t in port:
            t += 1
        port.add(t)
        cursor = t + 1
        for _ in range(reads_per_seed - 1):
            t += 2
            while t in port:
                t += 1
            port.add(t)
        placed.append(t + SEED_LATENCY)
    return port, placed


def final_l_phase(level, schedule, arrivals, width, word, spacing, reads_per_seed, shared_word):
    """Final seeds arriving at the given times, followed by the final L scan."""
    port, placed = seed_times(arrivals, reads_per_seed, shared_word)
    slots = level.seed_slots
    last_group = (level.n - 1) // width
    ready_by_group = [0] * (last_group + 1)
    k = 0
    done = 0
    for g in range(last_group + 1):
        end = (g + 1) * width - 1
        while k < len(slots) and slots[k] <= end:
            done = max(done, placed[k])
            k += 1
        reveal = arrivals[k] + 1 if k < len(slots) else (placed[-1] if placed else 0)
        ready_by_group[g] = max(done, reveal)
    scan = scan_timing(level, sm.SCAN_FINAL_L, width, word, spacing, schedule,
                       group_ready=lambda g: ready_by_group[g], port=port, write_back=True)
    return scan


def load_cycles(text, input_symbols, schedule):
    n = len(text)
    if schedule.counting == "equal-pairs":
        # a pair of equal symbols takes one bucket update of two
        cycles = 0
        for k in range(0, n, 2):
            pair = text[k:k + 2]
            cycles += 1 if len(pair) == 1 or pair[0] == pair[1] else 2
    elif schedule.counting == "dual":
        cycles = ceil_div(n, 2)
    else:
        cycles = n
    discarded = max(0, input_symbols - n)
    return max(cycles, 1) + ceil_div(discarded, sm.BEAT_SYMBOLS) + 2


class LaneCost:
    def __init__(self):
        self.phases = OrderedDict()
        self.scans = OrderedDict()
        self.pre = 0
        self.naming_start = 0
        self.produce = []
        self.repeat_at = None
        self.unique = True
        self.m = 0
        self.wait_tasks = 0
        self.final = 0
        self.drain = 1
        self.send_floor = 0

    @property
    def own(self):
        return sum(self.phases.values())


def lane_cost(text, schedule, input_symbols=None, after_reset=False, level=None):
    text = bytes(text)
    n = len(text)
    cost = LaneCost()
    if input_symbols is None:
        input_symbols = n
    cost.drain = max(1, ceil_div(n, 2))
    phases = cost.phases
    load = load_cycles(text, input_symbols, schedule)
    if after_reset:
        load = max(load, CLEAR_AFTER_RESET)
    phases["load and count"] = load
    if n == 0:
        cost.pre = load
        return cost
    level = level or sm.sais(text, 256)
    span = max(text) - min(text) + 1
    width, word = 4, 4
    follow = schedule.seeding == "follow"

    phases["tails"] = prefix_cycles(span, 2)
    phases["typing and seeds"] = 2 * ceil_div(n, 4) + PREFIX
    if follow:
        phases["heads and seed starts"] = 2 * ceil_div(span, 2) + PREFIX
    else:
        phases["heads"] = prefix_cycles(span, 2)
    scan = scan_timing(level, sm.SCAN_FIRST_L, width, word, 1, schedule)
    cost.scans["first L scan"] = scan
    phases["first L scan"] = scan.cycles
    phases["tails "] = prefix_cycles(span, 2)
    scan = scan_timing(level, sm.SCAN_FIRST_S, width, word, 1, schedule)
    cost.scans["first S scan"] = scan
    phases["first S scan"] = scan.cycles
    cost.m = level.m
    cost.unique = level.unique

    arrivals = []
    if level.m:
        done = naming_timing(level, width, word, schedule.naming_buffer)
        if schedule.map_store == "text" and schedule.map_during_naming and not level.unique:
            # each name also rewrites the map word of its reduced-string index
            done = [t + 2 * (k + 1) for k, t in enumerate(done)]
        phases["naming"] = done[-1] + 2
        cost.naming_start = sum(phases.values()) - phases["naming"]
        cost.produce = [cost.naming_start + t for t in done]
        repeat = first_repeat(level, done)
        cost.repeat_at = None if repeat is None else cost.naming_start + repeat
        if not follow:
            phases["seed starts"] = prefix_cycles(span, 2)
        if level.unique:
            phases["move"] = max(level.m, ceil_div(n, 4)) + PREFIX
            arrivals = [0] * level.m
        else:
            # the LMS entries are fetched again, a row a cycle, as they are sent
            cost.send_floor = ceil_div(n, 4) + PIPE
            cost.wait_tasks = ceil_div(n, 4) + PREFIX
            if schedule.map_store == "text" and not schedule.map_during_naming:
                # map pass over the text words beside the clear
                cost.wait_tasks += level.m
            arrivals = list(range(level.m))
    cost.pre = sum(phases.values())

    start = len(phases)
    if follow:
        if not level.m:
            phases["heads "] = prefix_cycles(span, 2)
        shared = level.unique and schedule.map_store == "text"
        reads = 1
        if schedule.map_store == "text" and schedule.seed_bucket == "symbol" and not level.unique:
            reads = 2
        scan = final_l_phase(level, schedule, arrivals, width, word, 1, reads, shared)
        cost.scans["final L scan"] = scan
        phases["final seeds and L scan"] = scan.cycles
    else:
        if level.m and not level.unique:
            # one placement step a rank: map read, text read of the position, bucket loop, write
            phases["seeding"] = level.m + PIPE + SEED_LATENCY
        phases["heads "] = prefix_cycles(span, 2)
        scan = scan_timing(level, sm.SCAN_FINAL_L, width, word, 1, schedule, write_back=True)
        cost.scans["final L scan"] = scan
        phases["final L scan"] = scan.cycles
    phases["tails  "] = prefix_cycles(span, 2)
    scan = scan_timing(level, sm.SCAN_FINAL_S, width, word, 1, schedule, write_back=True)
    cost.scans["final S scan"] = scan
    phases["final S scan"] = scan.cycles
    cost.final = sum(list(phases.values())[start:])
    return cost


class EngineCost:
    def __init__(self):
        self.phases = OrderedDict()
        self.receive = 0
        self.output = 0

    @property
    def compute(self):
        return sum(value for key, value in self.phases.items()
                   if key not in ("receive", "output"))

    @property
    def total(self):
        return sum(self.phases.values())


def engine_level(level, schedule, depth, phases, prefix=""):
    names = level.alphabet
    m = level.n
    lms = level.m
    width = 2
    word = 4 if depth == 0 else 2
    deep = depth > 1

    def add(name, value):
        key = prefix + name
        while key in phases:
            key += " "
        phases[key] = int(math.ceil(value))

    def scan(scan_id):
        return scan_timing(level, scan_id, width, word, 1, schedule, text_in_banks=deep).cycles

    add("tails and counts", prefix_cycles(names, 4))
    if depth == 0 and schedule.engine_receive == "memory":
        # received names are held in suffix-array words marked empty
        add("packing", ceil_div(m, 2) + PREFIX)
        seeds = 0
        for w in range(ceil_div(m, 4)):
            seeds += max(1, sum(level.lms[4 * w:4 * w + 4]))
        add("typing and seeds", seeds + PREFIX)
    elif depth == 0:
        add("typing and seeds", 2 * ceil_div(m, 4) + PREFIX)
    else:
        add("typing and seeds", m + PREFIX)
    add("heads", prefix_cycles(names, 4))
    add("first L scan", scan(sm.SCAN_FIRST_L))
    add("tails", prefix_cycles(names, 4))
    add("first S scan", scan(sm.SCAN_FIRST_S))
    child = level.child
    if lms:
        done = naming_timing(level, width, word, schedule.naming_buffer)
        add("naming", max(done[-1] + 2, ceil_div(m, width) * 2))
    if child is not None:
        add("scatter", child.n + PREFIX)
        engine_level(child, schedule, depth + 1, phases, prefix + "level %d " % (depth + 1))
        add("collect", schedule.deep_spacing * child.n)
    add("final seeds", max(prefix_cycles(names, 4), lms + PREFIX))
    add("heads", prefix_cycles(names, 4))
    add("final L scan", scan(sm.SCAN_FINAL_L))
    add("tails", prefix_cycles(names, 4))
    add("final S scan", scan(sm.SCAN_FINAL_S))


def engine_cost(level, schedule):
    cost = EngineCost()
    m = level.n
    receive = m if schedule.engine_receive == "memory" else 2 * m
    cost.phases["receive"] = receive
    engine_level(level, schedule, 0, cost.phases)
    cost.phases["output"] = m
    cost.receive = receive
    cost.output = m
    return cost


class Block:
    def __init__(self, text, schedule, input_symbols=None):
        self.text = bytes(text)
        self.n = len(self.text)
        self.level = sm.sais(self.text, 256) if self.n else None
        self.lane = lane_cost(self.text, schedule, input_symbols, level=self.level)
        self.engine = None
        if self.level is not None and self.level.child is not None:
            self.engine = engine_cost(self.level.child, schedule)
            if not schedule.overlap_send:
                receive = max(self.engine.receive, self.lane.send_floor)
                self.engine.phases["receive"] = receive
                self.engine.receive = receive


def receive_end(produce, grant, interval):
    t = grant
    for ready in produce:
        t = max(t + interval, ready + 1)
    return t


def standalone(block, schedule):
    """Lane and engine cycles of one block with a free engine and no egress stall."""
    lane = block.lane
    result = OrderedDict(lane.phases)
    engine_total = 0
    if block.engine is not None:
        interval = 1 if schedule.engine_receive == "memory" else 2
        request = lane.repeat_at if schedule.overlap_send else lane.pre
        naming_end = lane.pre
        end = receive_end(lane.produce, request, interval)
        end = max(end, naming_end + lane.send_floor)
        send_tail = max(0, end - naming_end)
        result["send tail"] = send_tail
        engine_total = (end - request) + block.engine.compute + block.engine.output
        wait = end - naming_end + block.engine.compute
        result["exposed wait tasks"] = max(0, lane.wait_tasks - wait)
    own = sum(result.values())
    return result, own, engine_total


class Tile:
    def __init__(self, blocks, engines, schedule, lanes=4):
        self.blocks = blocks
        self.engines = engines
        self.schedule = schedule
        self.lanes = lanes

    def run(self, count):
        events = []
        sequence = [0]

        def at(time, kind, *data):
            sequence[0] += 1
            heapq.heappush(events, (time, sequence[0], kind, data))

        lane_loading = [None] * self.lanes
        lane_loaded = [None] * self.lanes
        lane_active = [None] * self.lanes
        lane_finished = [None] * self.lanes
        lane_drained_at = [0] * self.lanes
        engine_free = [True] * self.engines
        waiting = []
        last_served = [self.lanes - 1]
        ingest_busy = [False]
        next_block = [0]
        finish = {}
        drain_done = {}
        egress_next = [0]
        egress_free = [0]
        info = {}
        interval = 1 if self.schedule.engine_receive == "memory" else 2

        def can_take(lane):
            return (lane_loading[lane] is None and lane_loaded[lane] is None
                    and lane_active[lane] is None)

        def dispatch(now):
            if ingest_busy[0] or next_block[0] >= count:
                return
            for lane in range(self.lanes):
                if can_take(lane):
                    index = next_block[0]
                    next_block[0] += 1
                    block = self.blocks[index % len(self.blocks)]
                    ingest_busy[0] = True
                    lane_loading[lane] = index
                    at(now + block.lane.phases["load and count"], "loaded", lane, index)
                    return

        def start(now, lane):
            index = lane_loaded[lane]
            if index is None or lane_active[lane] is not None:
                return
            if lane_finished[lane] is not None:
                return
            begin = max(now, lane_drained_at[lane])
            lane_loaded[lane] = None
            lane_active[lane] = index
            block = self.blocks[index % len(self.blocks)]
            load = block.lane.phases["load and count"]
            origin = begin - load
            info[index] = dict(lane=lane, origin=origin)
            if block.engine is None:
                at(origin + block.lane.own, "final", lane, index)
            else:
                request = block.lane.repeat_at if self.schedule.overlap_send else block.lane.pre
                at(max(begin, origin + request), "request", lane, index)
            dispatch(now)

        def grant(now):
            while waiting and True in engine_free:
                engine = engine_free.index(True)
                order = sorted(waiting, key=lambda item: (item[0] - last_served[0] - 1) % self.lanes)
                lane, index = order[0]
                waiting.remove(order[0])
                last_served[0] = lane
                engine_free[engine] = False
                block = self.blocks[index % len(self.blocks)]
                origin = info[index]["origin"]
                produce = [origin + t for t in block.lane.produce]
                end = receive_end(produce, now, interval)
                naming_end = origin + block.lane.pre
                end = max(end, max(now, naming_end) + block.lane.send_floor)
                out_ready = end + block.engine.compute
                lane_ready = naming_end + block.lane.wait_tasks
                final_start = max(out_ready, lane_ready)
                at(final_start + block.engine.output, "engine", engine)
                at(final_start + block.lane.final, "final", lane, index)

        def egress(now):
            while egress_next[0] in finish:
                index = egress_next[0]
                block = self.blocks[index % len(self.blocks)]
                begin = max(egress_free[0], finish[index])
                egress_free[0] = begin + block.lane.drain
                drain_done[index] = egress_free[0]
                lane = info[index]["lane"]
                at(egress_free[0], "drained", lane, index)
                egress_next[0] += 1

        dispatch(0)
        while events:
            now, _, kind, data = heapq.heappop(events)
            if kind == "loaded":
                lane, index = data
                ingest_busy[0] = False
                lane_loading[lane] = None
                lane_loaded[lane] = index
                start(now, lane)
                dispatch(now)
            elif kind == "request":
                waiting.append(data)
                grant(now)
            elif kind == "engine":
                engine_free[data[0]] = True
                grant(now)
            elif kind == "final":
                lane, index = data
                lane_active[lane] = None
                lane_finished[lane] = index
                finish[index] = now
                egress(now)
                dispatch(now)
            elif kind == "drained":
                lane, index = data
                lane_finished[lane] = None
                lane_drained_at[lane] = now
                start(now, lane)
                dispatch(now)

        first = count // 4
        symbols = sum(self.blocks[k % len(self.blocks)].n for k in range(first + 1, count))
        cycles = drain_done[count - 1] - drain_done[first]
        return 1000.0 * symbols / cycles


def build_blocks(workload, count, schedule, seed=0):
    return [Block(text, schedule) for text in wl.blocks(workload, count, seed)]


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0


def revision():
    try:
        folder = os.path.dirname(os.path.abspath(__file__))
        return subprocess.run(["git", "-C", folder, "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def merged_keys(tables):
    keys = []
    for table in tables:
        previous = None
        for key in table:
            if key not in keys:
                keys.insert(keys.index(previous) + 1 if previous is not None else 0, key)
            previous = key
    return keys


def phase_table(workloads, count, schedule):
    lane_rows = OrderedDict()
    engine_rows = OrderedDict()
    totals = OrderedDict()
    stats = OrderedDict()
    for workload in workloads:
        blocks = build_blocks(workload, count, schedule)
        lanes = []
        engines = []
        for block in blocks:
            phases, own, engine = standalone(block, schedule)
            phases["lane own"] = own
            lanes.append(phases)
            if block.engine is not None:
                engines.append(block.engine.phases)
        keys = merged_keys(lanes)
        keys.remove("lane own")
        keys.append("lane own")
        lane_rows[workload] = OrderedDict(
            (key, (mean(p.get(key, 0) for p in lanes), max(p.get(key, 0) for p in lanes)))
            for key in keys)
        keys = merged_keys(engines)
        rows = OrderedDict(
            (key, (mean(p.get(key, 0) for p in engines), max(p.get(key, 0) for p in engines)))
            for key in keys)
        if engines:
            totals_engine = [sum(p.values()) for p in engines]
            rows["engine total"] = (mean(totals_engine), max(totals_engine))
        engine_rows[workload] = rows
        chains = mean(sum(s.chains for s in b.lane.scans.values()) for b in blocks)
        flushes = mean(sum(s.flushes for s in b.lane.scans.values()) for b in blocks)
        steps = mean(sum(s.steps for s in b.lane.scans.values()) for b in blocks)
        stats[workload] = dict(
            m=mean(b.lane.m for b in blocks),
            recursions=sum(1 for b in blocks if b.engine is not None),
            names=mean(b.engine.receive for b in blocks if b.engine is not None)
            if engines else 0,
            steps=steps, chains=chains, flushes=flushes)
    return lane_rows, engine_rows, stats


def print_rows(title, rows):
    workloads = list(rows)
    keys = merged_keys(rows[workload] for workload in workloads)
    for total in ("lane own", "engine total"):
        if total in keys:
            keys.remove(total)
            keys.append(total)
    print(title)
    print("%-28s" % "phase" + "".join("%22s" % w for w in workloads))
    for key in keys:
        cells = []
        for workload in workloads:
            value = rows[workload].get(key)
            cells.append("%22s" % ("-" if value is None else "%.0f (max %.0f)" % value))
        print("%-28s" % key.strip() + "".join(cells))
    print()


TILE_SEEDS = (1, 2, 3)


def throughput(workload, count, schedule, engines, tile_blocks, cache=None):
    """Mean and spread of the tile figure over three block sets."""
    figures = []
    for seed in TILE_SEEDS:
        key = (workload, seed)
        if cache is None or key not in cache:
            blocks = build_blocks(workload, count, schedule, seed=seed)
            if cache is None:
                figures.append(Tile(blocks, engines, schedule).run(tile_blocks))
                continue
            cache[key] = blocks
        figures.append(Tile(cache[key], engines, schedule).run(tile_blocks))
    return mean(figures), min(figures), max(figures)


ALTERNATIVES = OrderedDict([
    ("chosen schedule", {}),
    ("final L scan follows the ranks", dict(seeding="follow", map_store="text")),
    ("map in text, written in naming",
     dict(seeding="follow", map_store="text", map_during_naming=True, seed_bucket="symbol")),
    ("text word without its left symbol", dict(left_symbol=False)),
    ("one step per slot, no skip", dict(skip=False)),
    ("no chain forwarding", dict(forwarding=False)),
    ("chain step of one or two cycles", dict(chain_cycles=(1, 2))),
    ("equal pairs counted together", dict(counting="equal-pairs")),
    ("two counts a cycle", dict(counting="dual")),
    ("names sent during naming", dict(overlap_send=True)),
    ("engine receives into text", dict(engine_receive="text")),
])


def directed_blocks():
    return OrderedDict([
        ("one symbol, 1,024", b"A" * 1024),
        ("descending bytes", bytes(range(255, -1, -1)) * 4),
        ("periodic ACG", (b"ACG" * 342)[:1024]),
        ("periodic abcabcabd", (b"abcabcabd" * 114)[:1024]),
        ("zero-padded archive", wl.zero_padded_archive(3)),
        ("one symbol", b"Q"),
    ])


def main(argv):
    parser = argparse.ArgumentParser(prog="python3 -m model.cycles")
    parser.add_argument("--blocks", type=int, default=16)
    parser.add_argument("--tile-blocks", type=int, default=240)
    parser.add_argument("--alternatives", action="store_true")
    parser.add_argument("--workload", action="append")
    args = parser.parse_args(argv)
    workloads = args.workload or list(wl.WORKLOADS)
    schedule = Schedule()
    print("model revision %s, %d blocks a workload\n" % (revision(), args.blocks))

    lane_rows, engine_rows, stats = phase_table(workloads, args.blocks, schedule)
    print_rows("lane cycles per phase, mean (max)", lane_rows)
    print_rows("engine cycles per phase, mean (max)", engine_rows)
    print("%-20s%8s%12s%10s%10s%10s%10s" % ("workload", "lms", "recursions", "names",
                                            "steps", "chains", "flushes"))
    for workload, row in stats.items():
        print("%-20s%8.0f%12d%10.0f%10.0f%10.0f%10.0f" % (
            workload, row["m"], row["recursions"], row["names"], row["steps"], row["chains"],
            row["flushes"]))
    print()

    print("tile throughput, symbols per kilocycle, mean (lowest to highest of %d block sets)"
          % len(TILE_SEEDS))
    print("%-20s" % "workload" + "".join("%20s" % ("%d engine%s" % (e, "s" * (e > 1)))
                                         for e in (1, 2, 3)))
    cache = {}
    for workload in workloads:
        cells = [throughput(workload, args.blocks, schedule, e, args.tile_blocks, cache)
                 for e in (1, 2, 3)]
        print("%-20s" % workload + "".join("%20s" % ("%.0f (%.0f to %.0f)" % c) for c in cells))
    print()

    print("directed blocks: lane own, engine, and lane own without chain forwarding")
    for name, text in directed_blocks().items():
        block = Block(text, schedule)
        _, own, engine = standalone(block, schedule)
        plain = schedule.changed(forwarding=False)
        _, own_plain, _ = standalone(Block(text, plain), plain)
        print("%-24s%8d%8d%8d" % (name, own, engine, own_plain))
    print()

    if args.alternatives:
        print("alternatives on typical-genomic and run-heavy-genomic: lane own, engine, tile with "
              "2 engines")
        for name, options in ALTERNATIVES.items():
            variant = schedule.changed(**options)
            cells = []
            for workload in ("typical-genomic", "run-heavy-genomic"):
                blocks = build_blocks(workload, args.blocks, variant)
                own = mean(standalone(b, variant)[1] for b in blocks)
                engine = mean(standalone(b, variant)[2] for b in blocks if b.engine is not None)
                tile = throughput(workload, args.blocks, variant, 2, args.tile_blocks)[0]
                cells.append("%6.0f %6.0f %5.0f" % (own, engine, tile))
            print("%-32s" % name + "   ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
