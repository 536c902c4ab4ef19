import random
from collections import deque
from dataclasses import dataclass

from ddf_model import BANKS, BUCKETS, DROP_LEVEL, SIG_BITS, bank_indexes

DECISION_DELAY = 6          # read launch to decision, probes and kick steps alike
RECENT_WINDOW = 6           # cycles a write stays in the recent-write table
KICK_LIMIT = 8
BUCKET_SAMPLE_PERIOD = 1024
NEVER = -(1 << 30)


@dataclass
class Settings:
    slots: int = 4
    revision: str = "A"
    occupancy: float = 0.90
    chains: int = 4
    packets: int = 200_000
    seed: int = 1


@dataclass
class Results:
    inserts: int = 0
    lost: int = 0
    via_stash: int = 0
    kicks: int = 0
    chain_limits: int = 0
    stash_peak: int = 0
    stash_sum: int = 0
    stash_samples: int = 0
    live_sum: int = 0
    full_buckets: int = 0
    bucket_samples: int = 0


class StashEntry:
    __slots__ = ("stamp", "indexes", "source")

    def __init__(self, stamp, indexes, source):
        self.stamp = stamp
        self.indexes = indexes
        self.source = source         # bank the entry was evicted from, None for a new entry


class Chain:
    __slots__ = ("entry", "kicks", "ready", "snapshot", "read_banks", "decide_at")

    def __init__(self, entry, ready):
        self.entry = entry
        self.kicks = 0
        self.ready = ready           # None while a step or its write is in flight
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


class TableModel:
    def __init__(self, settings):
        self.settings = settings
        self.slots = settings.slots
        self.rng = random.Random(settings.seed)
        self.drop_level = DROP_LEVEL[settings.revision]

        # Entries expire in insert order, one every two cycles, which holds the
        # live count at the target occupancy. Stamps are in cycles.
        self.capacity = BANKS * BUCKETS * self.slots
        self.target = round(settings.occupancy * self.capacity)
        self.age_limit = 2 * (self.target - 1)
        self.warmup = 3 * self.target

        self.table = [[[None] * self.slots for _ in range(BUCKETS)] for _ in range(BANKS)]
        self.written = [[[NEVER] * self.slots for _ in range(BUCKETS)] for _ in range(BANKS)]
        self.stash = []
        self.waiting = deque()
        self.chains = []
        self.probes = deque()            # (decision cycle, stamp, indexes, measured)
        self.insert_writes = {}          # write cycle -> (bank, index, slot, entry)
        self.kick_writes = []            # decided, waiting for a write slot
        self.live = deque()
        self.results = Results()

    # HELPERS
    def free_slots(self, bank, index, snapshot):
        bucket = self.table[bank][index]
        limit = self.age_limit
        return [slot for slot, entry in enumerate(bucket) if entry is None or snapshot - entry[0] > limit]

    def best_bucket(self, banks, indexes, snapshot):
        best_bank = None
        best_free = []
        for bank in banks:
            free = self.free_slots(bank, indexes[bank], snapshot)
            if len(free) > len(best_free):
                best_bank = bank
                best_free = free
        return best_bank, best_free

    # PROBE DECISION
    def decide_probe(self, cycle, stamp, indexes, measured):
        results = self.results
        bank, free = self.best_bucket(range(BANKS), indexes, stamp)
        if free:
            self.insert_writes[cycle + 1] = (bank, indexes[bank], free[0], (stamp, indexes))
            placed = True
        elif len(self.stash) < self.drop_level:
            entry = StashEntry(stamp, indexes, None)
            self.stash.append(entry)
            self.waiting.append(entry)
            placed = True
        else:
            placed = False

        if placed:
            self.live.append(stamp)
        while self.live and stamp - self.live[0] > self.age_limit:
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

        waiting_writes = []
        for write in self.kick_writes:
            if self.written[write.bank][write.index][write.slot] > write.decided:
                write.chain.ready = cycle
            elif write.bank in busy:
                waiting_writes.append(write)
            else:
                busy.add(write.bank)
                self.issue_kick(write, cycle)
        self.kick_writes = waiting_writes

        while len(self.chains) < self.settings.chains and self.waiting:
            self.chains.append(Chain(self.waiting.popleft(), cycle))

        ready = [chain for chain in self.chains if chain.ready is not None and chain.ready <= cycle]
        ready.sort(key=lambda chain: chain.ready)
        for chain in ready:
            entry = chain.entry
            if cycle - entry.stamp > self.age_limit:
                self.stash.remove(entry)
                self.chains.remove(chain)
                continue
            banks = [bank for bank in range(BANKS) if bank != entry.source and bank not in busy]
            if banks:
                chain.ready = None
                chain.snapshot = cycle
                chain.read_banks = banks
                chain.decide_at = cycle + DECISION_DELAY
                break

    # The entry and the victim swap in the cycle the kick write is issued.
    def issue_kick(self, write, cycle):
        results = self.results
        chain = write.chain
        entry = chain.entry
        victim = self.table[write.bank][write.index][write.slot]
        self.table[write.bank][write.index][write.slot] = (entry.stamp, entry.indexes)
        self.written[write.bank][write.index][write.slot] = cycle
        if not write.evicts:
            self.stash.remove(entry)
            self.chains.remove(chain)
            return

        entry.stamp, entry.indexes = victim
        entry.source = write.bank
        chain.kicks += 1
        results.kicks += 1
        if chain.kicks < KICK_LIMIT:
            chain.ready = cycle
        else:
            self.chains.remove(chain)
            self.waiting.append(entry)
            results.chain_limits += 1

    # KICK STEP DECISION
    def decide_step(self, cycle, chain):
        entry = chain.entry
        chain.decide_at = None
        bank, free = self.best_bucket(chain.read_banks, entry.indexes, chain.snapshot)
        if free:
            self.kick_writes.append(KickWrite(chain, bank, entry.indexes[bank], free[0], cycle, False))
            return

        victims = []
        for bank in chain.read_banks:
            index = entry.indexes[bank]
            pick = self.rng.randrange(self.slots)
            if cycle - self.written[bank][index][pick] >= RECENT_WINDOW:
                victims.append((bank, pick))
        if not victims:
            chain.ready = cycle + 1
            return

        bank, slot = self.rng.choice(victims)
        self.kick_writes.append(KickWrite(chain, bank, entry.indexes[bank], slot, cycle, True))

    def count_full_buckets(self, cycle):
        full = 0
        for bank in range(BANKS):
            for index in range(BUCKETS):
                full += not self.free_slots(bank, index, cycle)
        self.results.full_buckets += full
        self.results.bucket_samples += BANKS * BUCKETS

    def expire_waiting(self, cycle):
        limit = self.age_limit
        for entry in [entry for entry in self.waiting if cycle - entry.stamp > limit]:
            self.waiting.remove(entry)
            self.stash.remove(entry)

    # MAIN LOOP
    # Probes launch on even cycles, writes and kick steps use the odd ones.
    def run(self):
        results = self.results
        total = self.warmup + self.settings.packets
        issued = 0
        cycle = 0
        while issued < total or self.probes:
            if cycle % 2 == 0 and issued < total:
                sig = self.rng.getrandbits(SIG_BITS)
                measured = issued >= self.warmup
                self.probes.append((cycle + DECISION_DELAY, cycle, fast_indexes(sig), measured))
                issued += 1
            elif cycle % 2 == 1:
                self.arbitrate(cycle)

            if self.probes and self.probes[0][0] == cycle:
                self.decide_probe(*self.probes.popleft())
            for chain in [chain for chain in self.chains if chain.decide_at == cycle]:
                self.decide_step(cycle, chain)
            self.expire_waiting(cycle)

            if issued > self.warmup:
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
        "full_bucket_percent": 100 * results.full_buckets / results.bucket_samples,
        "chain_limits": results.chain_limits,
        "lost": results.lost,
        "inserts": results.inserts,
    }
