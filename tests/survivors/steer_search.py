# ============================================================================
# steer_search.py
# Random frame sizes against the west steering watch
# ============================================================================

# Runs the top bench that tests/top_survivors.sh builds, with its west steering
# monitor, on cases of three frames of random sizes up to 320 x 192 pixels, and
# sums the monitor's lines. Run tests/top_survivors.sh first.
import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import make_cases  # noqa: E402

BENCH = "build/checks/top_survivors/bench/Vbroom_lf_tb"
WORK = "build/checks/steer_search"
STEER = re.compile(r"^STEER \S+: largest count (\d+), (\d+) cycles in one buffer, (\d+) conflicts, "
                   r"(\d+) beats onto one entry, (\d+) steered writes")


def make_case(seed):
    rng = random.Random(5000 + seed)
    sizes = [(8 * rng.randint(1, 40), 8 * rng.randint(1, 24)) for _ in range(3)]
    folder = os.path.join(WORK, "c%d" % seed, "random_sizes")
    os.makedirs(folder, exist_ok=True)
    frames, mode_info = make_cases._random_frames(rng, sizes, 6)
    make_cases.write_ordinary(folder, frames, mode_info, ["paired"] * 3)
    return seed, sizes


def run_case(seed):
    result = subprocess.run([BENCH, "+test=random_sizes", "+cases=%s/c%d" % (WORK, seed)],
                            capture_output=True, text=True, timeout=600, stdin=subprocess.DEVNULL)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines:
        return seed, None
    figures = [0, 0, 0, 0, 0]
    for line in lines:
        found = STEER.match(line)
        if found:
            values = [int(value) for value in found.groups()]
            figures[0] = max(figures[0], values[0])
            for k in range(1, 5):
                figures[k] += values[k]
    return seed, figures


def main():
    parser = argparse.ArgumentParser(description="Search frame sizes for a steered west write.")
    parser.add_argument("--cases", type=int, default=3000)
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()
    if not os.access(BENCH, os.X_OK):
        sys.exit("steer search: %s is not built" % BENCH)

    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        sizes = dict(pool.map(make_case, range(arguments.cases)))
        results = list(pool.map(run_case, range(arguments.cases)))

    failed = [seed for seed, figures in results if figures is None]
    totals = [0, 0, 0, 0, 0]
    for seed, figures in results:
        if figures is None:
            continue
        totals[0] = max(totals[0], figures[0])
        for k in range(1, 5):
            totals[k] += figures[k]
        if figures[0] > 1 or figures[4]:
            print("case %d %s: west queue %d at most, %d cycles in one buffer, %d conflicts, %d steered writes"
                  % (seed, sizes[seed], figures[0], figures[1], figures[2], figures[4]))
    print("%d cases, %d failed: west queue %d at most, %d cycles in one buffer, %d conflicts, "
          "%d beats onto one entry, %d steered writes" % (arguments.cases, len(failed), *totals))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
