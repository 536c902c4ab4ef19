#!/usr/bin/env python3
import argparse
import multiprocessing
import time

from ddf_table import RTL_BEHAVIOURS, Settings, measure

COLUMNS = [
    ("SLOTS", 5, lambda run, figures: run.slots),
    ("rev", 3, lambda run, figures: run.revision),
    ("occ", 4, lambda run, figures: f"{run.occupancy:.0%}"),
    ("chains", 6, lambda run, figures: run.chains),
    ("seed", 4, lambda run, figures: run.seed),
    ("lost/M", 8, lambda run, figures: f"{figures['lost_per_million']:.0f}"),
    ("lost", 5, lambda run, figures: figures["lost"]),
    ("stash %", 7, lambda run, figures: f"{figures['via_stash_percent']:.1f}"),
    ("peak", 4, lambda run, figures: figures["stash_peak"]),
    ("mean", 5, lambda run, figures: f"{figures['stash_mean']:.2f}"),
    ("held %", 6, lambda run, figures: f"{figures['occupancy_percent']:.1f}"),
    ("full %", 6, lambda run, figures: f"{figures['full_bucket_percent']:.1f}"),
    ("kicks", 5, lambda run, figures: f"{figures['kicks_per_insert']:.2f}"),
    ("steps", 5, lambda run, figures: f"{figures['steps_per_insert']:.2f}"),
    ("lost wr", 7, lambda run, figures: f"{figures['lost_writes_per_insert']:.3f}"),
    ("limits", 6, lambda run, figures: figures["chain_limits"]),
]


def plan(packets, seed):
    runs = []
    for slots in (3, 4, 5):
        for revision in ("A", "B"):
            runs.append(Settings(slots=slots, revision=revision))
    runs.append(Settings(slots=4, revision="A", occupancy=0.95))
    runs.append(Settings(slots=4, revision="A", chains=1))

    for number, run in enumerate(runs):
        run.packets = packets
        run.seed = seed + number
    return runs


# The RTL's engine behaviours one at a time, all together, and all but one,
# at SLOTS = 4, revision A and 90%, over four seeds each.
def rtl_study(packets, seed):
    cases = [("specification", ())]
    cases += [(name, (name,)) for name in RTL_BEHAVIOURS]
    cases.append(("RTL", RTL_BEHAVIOURS))
    cases += [(f"RTL without {name}", tuple(other for other in RTL_BEHAVIOURS if other != name))
              for name in RTL_BEHAVIOURS]
    runs = []
    for name, behaviours in cases:
        for number in range(4):
            runs.append((name, Settings(packets=packets, seed=seed + number, rtl=frozenset(behaviours))))
    return runs


def print_study(runs, outcomes):
    print(f"{'case':32s} {'lost/M':>6s} {'lost per seed':>15s} {'peak':>4s} {'mean':>5s} {'steps':>5s} {'lost wr':>7s}")
    names = list(dict.fromkeys(name for name, _ in runs))
    for name in names:
        rows = [figures for (case, _), (figures, _) in zip(runs, outcomes) if case == name]
        lost = [figures["lost"] for figures in rows]
        inserts = sum(figures["inserts"] for figures in rows)
        average = lambda key: sum(figures[key] for figures in rows) / len(rows)
        print(f"{name:32s} {1e6 * sum(lost) / inserts:6.0f} {'/'.join(map(str, lost)):>15s} "
              f"{max(figures['stash_peak'] for figures in rows):4d} {average('stash_mean'):5.2f} "
              f"{average('steps_per_insert'):5.2f} {average('lost_writes_per_insert'):7.3f}")


def timed(run):
    start = time.time()
    figures = measure(run)
    return figures, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--packets", type=int, default=200_000)
    parser.add_argument("--seed", type=int, default=1, help="seed of the first run, then one up a run")
    parser.add_argument("--workers", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--rtl-study", action="store_true", help="measure the RTL's engine behaviours instead")
    arguments = parser.parse_args()

    if arguments.rtl_study:
        study = rtl_study(arguments.packets, arguments.seed)
        print(f"{arguments.packets} measured packets a run, seeds {arguments.seed} to {arguments.seed + 3}")
        start = time.time()
        with multiprocessing.Pool(arguments.workers) as pool:
            outcomes = pool.map(timed, [run for _, run in study], chunksize=1)
        print_study(study, outcomes)
        print(f"wall time {time.time() - start:.0f} s with {arguments.workers} workers")
        return

    runs = plan(arguments.packets, arguments.seed)
    print(f"{arguments.packets} measured packets a run, seeds {runs[0].seed} to {runs[-1].seed}")

    start = time.time()
    with multiprocessing.Pool(arguments.workers) as pool:
        outcomes = pool.map(timed, runs, chunksize=1)

    print(" ".join(f"{name:>{width}}" for name, width, _ in COLUMNS))
    for run, (figures, _) in zip(runs, outcomes):
        print(" ".join(f"{str(value(run, figures)):>{width}}" for _, width, value in COLUMNS))
    slowest = max(seconds for _, seconds in outcomes)
    print(f"wall time {time.time() - start:.0f} s with {arguments.workers} workers, slowest run {slowest:.0f} s")


if __name__ == "__main__":
    main()
