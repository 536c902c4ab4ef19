import random
from collections import deque
from dataclasses import dataclass

from ddf_model import BANKS, BUCKETS, DROP_LEVEL, SIG_BITS, bank_indexes

DECISION_DELAY = 6          # read launch to decision, probes and kick steps alike
RECENT_WINDOW = 6           # cycles a write stays in the recent-write table
KICK_LIMIT = 8
BUCKET_SAMPLE_PERIOD = 1024
NEVER = -(1 << 30)
TICK_CYCLES = 102.4 / 0.84  # core cycles per coarse-time unit at PRESCALE 0

# ENGINE BEHAVIOURS OF THE RTL
# None of these is required by the specification. Each can be switched on
# to measure what it costs:
#   stash_port   a kick is given up when a new entry takes the stash in its slot
#   fixed_slots  chain p starts steps only in write slot p of every four, and a
#                free chain takes the one prefetched candidate
#   retry_once   a chain whose write is lost a second time ends, and its entry
#                rejoins the queue
RTL_BEHAVIOURS = ("stash_port", "fixed_slots", "retry_once")
CANDIDATE_DELAY = 6         # fixed_slots: stash write to the first slot that can take the entry
CANDIDATE_GAP = 4           # fixed_slots: cycles between two chain starts


@dataclass
class Settings:
    slots: int = 4
    revision: str = "A"
    occupancy: float = 0.90
    chains: int = 4
    packets: int = 200_000
    seed: int = 1
    rtl: frozenset = frozenset()


@dataclass
class Results:
    inserts: int = 0
    lost: int = 0
    via_stash: int = 0
    kicks: int = 0
    chain_limits: int = 0
    step_starts: int = 0
    lost_writes: int = 0
    stash_peak: int = 0
    stash_sum: int = 0
    stash_samples: int = 0
    live_sum: int = 0
    full_buckets: int = 0
    bucket_samples: int = 0


class StashEntry:
    __slots__ = ("stamp", "indexes", "source", "pooled")

    def __init__(self, stamp, indexes, pooled):
        self.stamp = stamp
        self.indexes = indexes
        self.source = None           # bank the entry was evicted from, None for a new entry
        self.pooled = pooled         # cycle it last joined the queue


class Chain:
    __slots__ = ("entry", "kicks", "ready", "retried", "snapshot", "read_banks", "decide_at")

    def __init__(self, entry, ready):
        self.entry = entry
        self.kicks = 0
        self.ready = ready           # None while a step or its write is in flight
        self.retried = False         # the step in flight repeats a lost one
        self.snapshot = None
        self.read_banks = ()
        self.decide_at = None


class KickWrite:
    __slots__ = ("chain", "bank", "index", "slot", "decided", "evicts")

    def __init__(self, chain, bank, index, slot, decided, evicts):
        self.chain = chain
        self.bank = bank
        self.index = index
        self.slot = slot
        self.decided = decided
        self.evicts = evicts


def index_tables():
    # The index hash is linear, so every signature byte adds a fixed pattern.
    tables = []
    for position in range(SIG_BITS // 8):
        table = []
        for value in range(256):
            indexes = bank_indexes(value << 8 * position)
            table.append(sum(index << 8 * bank for bank, index in enumerate(indexes)))
        tables.append(table)
    return tables


INDEX_TABLES = index_tables()


def fast_indexes(sig):
    packed = 0
    for position, table in enumerate(INDEX_TABLES):
        packed ^= table[sig >> 8 * position & 0xFF]
    return tuple(packed >> 8 * bank & 0xFF for bank in range(BANKS))


def coarse_time(cycle):
    return int(cycle / TICK_CYCLES)


class TableModel:
    def __init__(self, settings):
        self.settings = settings
        self.slots = settings.slots
        self.rtl = settings.rtl
        self.rng = random.Random(settings.seed)
        self.drop_level = DROP_LEVEL[settings.revision]

        # An entry stamped in one coarse-time unit stays fresh for limit + 0.5
        # units on average, and one entry is inserted every two cycles.
        self.capacity = BANKS * BUCKETS * self.slots
        self.target = round(settings.occupancy * self.capacity)
        self.age_limit = round(2 * self.target / TICK_CYCLES - 0.5)
        self.warmup = 3 * self.target

        self.table = [[[None] * self.slots for _ in range(BUCKETS)] for _ in range(BANKS)]
        self.written = [[[NEVER] * self.slots for _ in range(BUCKETS)] for _ in range(BANKS)]
        self.stash = []
        self.waiting = deque()
        self.chains = []
        self.slot_chains = [None] * settings.chains
        self.next_take = 0
        self.probes = deque()            # (decision cycle, stamp, indexes, measured)
        self.insert_writes = {}          # write cycle -> (bank, index, slot, entry)
        self.kick_writes = []            # decided, for the next write slot
        self.stash_insert_slot = None
        self.scrub_owed = 0
        self.last_time = 0
        self.measuring = False
        self.live = deque()
        self.results = Results()

    # HELPERS
    def expired(self, now, stamp):
        return now - stamp > self.age_limit

    def free_slots(self, bank, index, now):
        bucket = self.table[bank][index]
        return [slot for slot, entry in enumerate(bucket) if entry is None or self.expired(now, entry[0])]

    def best_bucket(self, banks, indexes, now):
        best_bank = None
        best_free = []
        for bank in banks:
            free = self.free_slots(bank, indexes[bank], now)
            if len(free) > len(best_free):
                best_bank = bank
                best_free = free
        return best_bank, best_free

    def end_chain(self, chain, cycle, requeue):
        self.chains.remove(chain)
        if chain in self.slot_chains:
            self.slot_chains[self.slot_chains.index(chain)] = None
        if requeue:
            chain.entry.pooled = cycle
            self.waiting.append(chain.entry)

    # PROBE DECISION
    # The bank of the engine's write in the same slot is passed over while
    # another bank has a free slot.
    def decide_probe(self, cycle, stamp, indexes, measured):
        results = self.results
        bank, free = self.best_bucket(range(BANKS), indexes, stamp)
        engine_banks = {write.bank for write in self.kick_writes}
        if bank in engine_banks:
            other_bank, other_free = self.best_bucket([b for b in range(BANKS) if b not in engine_banks], indexes, stamp)
            if other_free:
                bank, free = other_bank, other_free

        if free:
            self.insert_writes[cycle + 1] = (bank, indexes[bank], free[0], (stamp, indexes))
            placed = True
        elif len(self.stash) < self.drop_level:
            entry = StashEntry(stamp, indexes, cycle + 1)
            self.stash.append(entry)
            self.waiting.append(entry)
            self.stash_insert_slot = cycle + 1
            placed = True
        else:
            placed = False

        if placed:
            self.live.append(stamp)
        while self.live and self.expired(stamp, self.live[0]):
            self.live.popleft()

        if measured:
            results.inserts += 1
            results.lost += not placed
            results.via_stash += placed and not free
            results.live_sum += len(self.live)

    # WRITE SLOT
    def arbitrate(self, cycle):
        busy = set()
        insert = self.insert_writes.pop(cycle, None)
        if insert:
            bank, index, slot, content = insert
            self.table[bank][index][slot] = content
            self.written[bank][index][slot] = cycle
            busy.add(bank)

        for write in self.kick_writes:
            if write.bank in busy:
                self.write_lost(write.chain, cycle)
            elif "stash_port" in self.rtl and write.evicts and self.stash_insert_slot == cycle:
                self.write_lost(write.chain, cycle)
            else:
                busy.add(write.bank)
                self.issue_kick(write, cycle)
        self.kick_writes = []

        now = coarse_time(cycle)
        if now != self.last_time:
            self.scrub_owed += 1
            self.last_time = now

        if "fixed_slots" in self.rtl:
            self.start_in_own_slot(cycle, busy)
        else:
            self.start_oldest(cycle, busy)

    # A lost write repeats its step on the same buckets.
    def write_lost(self, chain, cycle):
        self.results.lost_writes += self.measuring
        if "retry_once" in self.rtl and chain.retried:
            self.end_chain(chain, cycle, True)
            return
        chain.retried = True
        chain.ready = cycle

    def start_step(self, chain, cycle, busy):
        entry = chain.entry
        if chain.retried:
            banks = [bank for bank in chain.read_banks if bank not in busy]
        else:
            banks = [bank for bank in range(BANKS) if bank != entry.source and bank not in busy]
        if not banks:
            return False
        chain.ready = None
        chain.snapshot = coarse_time(cycle)
        chain.read_banks = banks
        chain.decide_at = cycle + DECISION_DELAY
        self.results.step_starts += self.measuring
        return True

    # STEP STARTS, SPECIFICATION
    # Waiting entries start chains at once, ready chains go oldest first, and
    # the scrubber takes a slot that no chain needs, or any slot once it owes
    # two bucket visits.
    def start_oldest(self, cycle, busy):
        while len(self.chains) < self.settings.chains and self.waiting:
            self.chains.append(Chain(self.waiting.popleft(), cycle))

        ready = [chain for chain in self.chains if chain.ready is not None and chain.ready <= cycle]
        if self.scrub_owed >= 2 or (self.scrub_owed and not ready):
            self.scrub_owed -= 1
            return
        ready.sort(key=lambda chain: chain.ready)
        for chain in ready:
            if self.start_step(chain, cycle, busy):
                return
            self.end_chain(chain, cycle, True)

    # STEP STARTS, RTL
    # A free chain takes the prefetched candidate, which is ready
    # CANDIDATE_DELAY cycles after its entry joined the queue and then again
    # CANDIDATE_GAP cycles after the last take. Chain 0's slot goes to the
    # scrubber first.
    def start_in_own_slot(self, cycle, busy):
        owner = (cycle // 2) % self.settings.chains
        chain = self.slot_chains[owner]
        if chain is not None:
            if chain.ready is not None and chain.ready <= cycle and not self.start_step(chain, cycle, busy):
                self.end_chain(chain, cycle, True)
            return

        if owner == 0 and self.scrub_owed:
            self.scrub_owed -= 1
            return
        if cycle < self.next_take:
            return
        for entry in self.waiting:
            if entry.pooled + CANDIDATE_DELAY <= cycle:
                self.waiting.remove(entry)
                chain = Chain(entry, cycle)
                self.chains.append(chain)
                self.slot_chains[owner] = chain
                self.next_take = cycle + CANDIDATE_GAP
                self.start_step(chain, cycle, busy)
                return

    # The entry and the victim swap in the cycle the kick write is issued.
    def issue_kick(self, write, cycle):
        results = self.results
        chain = write.chain
        entry = chain.entry
        chain.retried = False
        victim = self.table[write.bank][write.index][write.slot]
        self.table[write.bank][write.index][write.slot] = (entry.stamp, entry.indexes)
        self.written[write.bank][write.index][write.slot] = cycle
        if not write.evicts:
            self.stash.remove(entry)
            self.end_chain(chain, cycle, False)
            return

        entry.stamp, entry.indexes = victim
        entry.source = write.bank
        chain.kicks += 1
        results.kicks += 1
        if chain.kicks < KICK_LIMIT:
            chain.ready = cycle
        else:
            self.end_chain(chain, cycle, True)
            results.chain_limits += 1

    # KICK STEP DECISION
    # An expired entry is freed here, so it stays held until its step.
    def decide_step(self, cycle, chain):
        entry = chain.entry
        chain.decide_at = None
        if self.expired(chain.snapshot, entry.stamp):
            self.stash.remove(entry)
            self.end_chain(chain, cycle + 2, False)
            return

        for bank in sorted(chain.read_banks):
            free = self.free_slots(bank, entry.indexes[bank], chain.snapshot)
            if free:
                self.kick_writes.append(KickWrite(chain, bank, entry.indexes[bank], free[0], cycle, False))
                return

        bank = self.rng.choice(chain.read_banks)
        index = entry.indexes[bank]
        slot = self.rng.randrange(self.slots)
        if cycle - self.written[bank][index][slot] < RECENT_WINDOW:
            self.end_chain(chain, cycle + 2, True)
            return
        self.kick_writes.append(KickWrite(chain, bank, index, slot, cycle, True))

    def count_full_buckets(self, cycle):
        full = 0
        now = coarse_time(cycle)
        for bank in range(BANKS):
            for index in range(BUCKETS):
                full += not self.free_slots(bank, index, now)
        self.results.full_buckets += full
        self.results.bucket_samples += BANKS * BUCKETS

    # MAIN LOOP
    # Probes launch on even cycles, writes and kick steps use the odd ones.
    def run(self):
        results = self.results
        total = self.warmup + self.settings.packets
        issued = 0
        cycle = 0
        while issued < total or self.probes:
            self.measuring = issued > self.warmup
            if cycle % 2 == 0 and issued < total:
                sig = self.rng.getrandbits(SIG_BITS)
                measured = issued >= self.warmup
                self.probes.append((cycle + DECISION_DELAY, coarse_time(cycle), fast_indexes(sig), measured))
                issued += 1
            elif cycle % 2 == 1:
                self.arbitrate(cycle)

            if self.probes and self.probes[0][0] == cycle:
                self.decide_probe(*self.probes.popleft())
            for chain in [chain for chain in self.chains if chain.decide_at == cycle]:
                self.decide_step(cycle, chain)

            if self.measuring:
                level = len(self.stash)
                results.stash_sum += level
                results.stash_samples += 1
                results.stash_peak = max(results.stash_peak, level)
                if cycle % BUCKET_SAMPLE_PERIOD == 0:
                    self.count_full_buckets(cycle)
            cycle += 1
        return results


def measure(settings):
    model = TableModel(settings)
    results = model.run()
    return {
        "lost_per_million": 1e6 * results.lost / results.inserts,
        "via_stash_percent": 100 * results.via_stash / results.inserts,
        "stash_peak": results.stash_peak,
        "stash_mean": results.stash_sum / results.stash_samples,
        "occupancy_percent": 100 * results.live_sum / results.inserts / model.capacity,
        "kicks_per_insert": results.kicks / results.inserts,
        "steps_per_insert": results.step_starts / results.inserts,
        "lost_writes_per_insert": results.lost_writes / results.inserts,
        "full_bucket_percent": 100 * results.full_buckets / results.bucket_samples,
        "chain_limits": results.chain_limits,
        "lost": results.lost,
        "inserts": results.inserts,
    }
