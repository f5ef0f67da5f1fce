import argparse
import collections
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

SEED_TIMEOUT_S = 60
RESULT_LINE = re.compile(r"^AHB POWERUP (PASS|FAIL) seed (\d+)(.*)$")
ORDER = re.compile(r"\((together|hresetn first|core_rst_n first|long),")
EARLY = re.compile(r"(\d+) before the core reset acted")


# A seed passes only on exit status 0 with its PASS line and no FAIL line,
# so that a crash, a time-out or a missing line counts as a failure.
def run_seed(binary, seed):
    command = [binary, f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=SEED_TIMEOUT_S)
        output = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\ntimed out after {SEED_TIMEOUT_S} s\n"
        status = None

    verdict = None
    summary = None
    failed_line = False
    for line in output.splitlines():
        match = RESULT_LINE.match(line)
        if not match or int(match.group(2)) != seed:
            continue
        if match.group(1) == "FAIL":
            failed_line = True
        if match.group(3).startswith(":"):
            verdict = match.group(1)
            summary = line

    if verdict == "PASS" and status == 0 and not failed_line:
        return seed, True, summary, output
    if summary is None:
        reason = "timed out" if status is None else f"exit status {status}"
        summary = f"AHB POWERUP FAIL seed {seed}: no result line ({reason})"
    elif verdict == "PASS":
        summary = f"AHB POWERUP FAIL seed {seed}: PASS line with exit status {status} or a FAIL line"
    return seed, False, summary, output


def failure_class(summary):
    text = summary.split(": ", 1)[-1]
    text = text.split(";", 1)[0]
    return re.split(r"[:(]", text, 1)[0].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--seeds", type=int, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="rtl")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("seed_*.log"):
        old.unlink()
    if not pathlib.Path(arguments.binary).is_file():
        print(f"AHB POWERUP FAIL no bench binary {arguments.binary}")
        return 1
    if arguments.seeds < 1:
        print("AHB POWERUP FAIL no seeds to run")
        return 1

    seeds = range(arguments.first, arguments.first + arguments.seeds)
    start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for seed, passed, summary, output in pool.map(lambda seed: run_seed(arguments.binary, seed), seeds):
            results[seed] = (passed, summary)
            if not passed:
                (out / f"seed_{seed}.log").write_text(output)
                print(summary, flush=True)
    elapsed = time.monotonic() - start

    with open(out / "seeds.log", "w") as log:
        for seed in seeds:
            log.write(results[seed][1] + "\n")

    failed = [seed for seed in seeds if not results[seed][0]]
    orders = collections.Counter()
    for seed in seeds:
        match = ORDER.search(results[seed][1])
        orders[match.group(1) if match else "unknown"] += 1
    classes = collections.Counter(failure_class(results[seed][1]) for seed in failed)
    early = [int(match.group(1)) for match in (EARLY.search(results[seed][1]) for seed in seeds) if match]

    print(f"resets per seed: " + ", ".join(f"{name} {count}" for name, count in sorted(orders.items())))
    print(f"core accesses before the core reset acted: {sum(early)} in {sum(1 for count in early if count)} passing seeds")
    for name, count in classes.most_common():
        print(f"failures: {count} x {name}")
    shown = " ".join(str(seed) for seed in failed[:20]) + (" ..." if len(failed) > 20 else "")
    print(f"AHB POWERUP SUMMARY {arguments.name}: {len(seeds)} seeds ({seeds[0]}..{seeds[-1]}), "
          f"{len(seeds) - len(failed)} passed, {len(failed)} failed{' (seeds ' + shown + ')' if failed else ''}, "
          f"{elapsed:.1f} s on {arguments.threads} threads; per-seed lines in {out / 'seeds.log'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
