#!/usr/bin/env python3
import argparse
import multiprocessing
import time

from ddf_table import Settings, measure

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


def timed(run):
    start = time.time()
    figures = measure(run)
    return figures, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--packets", type=int, default=200_000)
    parser.add_argument("--seed", type=int, default=1, help="seed of the first run, then one up a run")
    parser.add_argument("--workers", type=int, default=4, choices=range(1, 5))
    arguments = parser.parse_args()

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
