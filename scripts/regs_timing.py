"""Sweep a core reset across a register access of the annotated register block and judge each trial."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

AGING_DEFAULT = 32768
PERIOD_WRITTEN = 5000
CASES = ("write", "read")
# In simulation one flop decides the outcome, so a wider mixed band means
# that the flops of the port disagree
BAND_LIMIT = 20
FINE_STEP = 2
ANNOTATION_TOLERANCE = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("work", type=Path, help="build folder with the compiled bench, the SDF and the STA report")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
args = parser.parse_args()

vvp = args.work / "regs_timing.vvp"
sdf = args.work / "regs_timing_top.sdf"
sta_log = args.work / "sta.log"
checks = []


def check(name, passed, note):
    checks.append((name, passed))
    print(f"REGS TIMING CHECK {name} {'PASS' if passed else 'FAIL'} {note}")


def finish():
    passed = bool(checks) and all(passed for _, passed in checks)
    print(f"REGS TIMING {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


for path in (vvp, sdf, sta_log):
    if not path.exists():
        check("setup", False, f"missing {path}")
        finish()

# Rise of reg_ack after its reg_clk edge, from STA
arrival = re.search(r"^\s*([\d.]+)\s+data arrival time", sta_log.read_text(), re.M)
if not arrival:
    check("setup", False, f"no data arrival time in {sta_log}")
    finish()
sta_ack_delay = float(arrival.group(1))

# Offsets in ps before E: 2 ps across the acknowledge edge and across the edge
# two reg_clk periods before it, 50 ps across the access and its redo
fine = sorted(set(range(-40, 401, FINE_STEP)) | set(range(7600, 8601, FINE_STEP)))
offsets = sorted(set(fine) | set(range(-1000, 13001, 50)))
fine = set(fine)

# Each case over as many processes as threads allow, offsets interleaved
shares = max(1, args.threads // len(CASES))
jobs = []
for case in CASES:
    for share in range(shares):
        name = f"{case}_{share}"
        offsets_file = args.work / f"{name}.offsets"
        offsets_file.write_text("".join(f"{offset}\n" for offset in offsets[share::shares]))
        jobs.append((case, name, offsets_file))

start = time.time()
running = []
for case, name, offsets_file in jobs:
    log = args.work / f"{name}.log"
    command = ["vvp", "-n", str(vvp.resolve()), f"+case={case}", f"+offsets={offsets_file.resolve()}",
               f"+sdf={sdf.resolve()}"]
    running.append((case, name, log, subprocess.Popen(command, stdout=log.open("w"), stderr=subprocess.STDOUT)))

statuses = {}
for case, name, log, process in running:
    try:
        statuses[name] = process.wait(timeout=max(1, args.timeout - (time.time() - start)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        statuses[name] = "timeout"
elapsed = time.time() - start

# Parse every line of every log
baseline_pattern = re.compile(r"BASELINE (\w+) edge=([\d.]+) request=([\d.]+) ack_delay=([\d.]+) rises=(\d+) "
                              r"data=(\S+) later=(\S+)$")
trial_pattern = re.compile(r"TRIAL (\w+) (-?\d+) acked=(\d) cycles=(\d+) rises=(\d+) early_falls=(\d+) "
                           r"unknown=(\d) edge=(-?\d+) dropped=(\d) data=(\S+) later_acked=(\d) "
                           r"later_cycles=(\d+) later=(\S+)$")
finish_pattern = re.compile(r"\S+: \$finish called at \d+ \(1fs\)$")

baselines = {case: [] for case in CASES}
trials = {case: {} for case in CASES}
problems = []
sdf_messages = []
for case, name, log, _ in running:
    if statuses[name] != 0:
        problems.append(f"{name} ended with {statuses[name]}")
    done = False
    for line in log.read_text().splitlines():
        line = line.strip()
        if not line or finish_pattern.match(line):
            continue
        if line.startswith("SDF"):
            sdf_messages.append(f"{name}: {line}")
            continue
        match = baseline_pattern.match(line)
        if match and match.group(1) == case:
            baselines[case].append(match.groups()[1:])
            continue
        match = trial_pattern.match(line)
        if match and match.group(1) == case:
            fields = match.groups()
            offset = int(fields[1])
            if offset in trials[case]:
                problems.append(f"{name}: trial {offset} twice")
            trials[case][offset] = fields[2:]
            continue
        if re.fullmatch(rf"DONE {case} trials=\d+", line):
            done = True
            continue
        problems.append(f"{name}: unparsed line: {line}")
    if not done:
        problems.append(f"{name}: no DONE line")


def number(text):
    return int(text) if re.fullmatch(r"-?\d+", text) else None


# Annotation: the measured delay equals STA's, so the SDF was applied
measured = [float(fields[2]) for case in CASES for fields in baselines[case]]
annotated = bool(measured) and all(abs(delay - sta_ack_delay) <= ANNOTATION_TOLERANCE for delay in measured)
note = f"reg_clk to reg_ack {', '.join(sorted({f'{d:.3f}' for d in measured})) or 'not measured'} ps, " \
       f"STA {sta_ack_delay:.3f} ps, {len(sdf_messages)} SDF messages"
check("annotation", annotated and not sdf_messages, note)
for message in sdf_messages[:4]:
    print(f"  {message}")

# Baseline: the access without a reset, the same edge E in every process
edges = {}
for case in CASES:
    runs = baselines[case]
    expected = (0, PERIOD_WRITTEN) if case == "write" else (PERIOD_WRITTEN, PERIOD_WRITTEN)
    good = len(runs) == shares and len({fields[0] for fields in runs}) == 1 and all(
        int(fields[3]) == 1 and (number(fields[4]), number(fields[5])) == expected for fields in runs)
    if runs:
        edges[case] = float(runs[0][0])
        request = float(runs[0][1])
        note = f"{case}: reg_ack rises at edge E, {edges[case] - request:.0f} ps after reg_req, in {len(runs)} runs"
    else:
        note = f"{case}: no baseline"
    check(f"baseline.{case}", good, note)

# Every trial present and parsed
missing = [(case, offset) for case in CASES for offset in offsets if offset not in trials[case]]
check("trials", not missing and not problems,
      f"{sum(len(trials[case]) for case in CASES)} of {len(CASES) * len(offsets)} trials in {elapsed:.0f} s")
for problem in problems[:8]:
    print(f"  {problem}")
for case, offset in missing[:8]:
    print(f"  missing {case} {offset}")

# Each trial
results = {case: {} for case in CASES}
trial_lines = []
failures = {"ack": [], "outcome": [], "hang": [], "edge": []}
for case in CASES:
    for offset in sorted(trials[case]):
        acked, cycles, rises, early_falls, unknown, edge, dropped, data, later_acked, later_cycles, later = \
            trials[case][offset]
        data, later = number(data), number(later)
        notes = []
        hang = acked != "1" or dropped != "1" or later_acked != "1"
        if acked != "1":
            notes.append("access not acknowledged")
        elif dropped != "1":
            notes.append("reg_ack stays high after reg_req fell")
        elif later_acked != "1":
            notes.append("next access not acknowledged")
        pulse = rises != "1" or early_falls != "0" or unknown != "0"
        if rises != "1":
            notes.append(f"reg_ack rose {rises} times")
        if early_falls != "0":
            notes.append("reg_ack fell before reg_req")
        if unknown != "0":
            notes.append("reg_ack unknown")
        outcome = "none"
        if not hang and not pulse:
            if case == "write" and data == 0:
                outcome = {AGING_DEFAULT: "after", PERIOD_WRITTEN: "before"}.get(later, "none")
            elif case == "read" and later == AGING_DEFAULT:
                outcome = {PERIOD_WRITTEN: "after", AGING_DEFAULT: "before"}.get(data, "none")
        if outcome == "none" and not hang and not pulse:
            notes.append(f"data {data} and later read {later} fit neither outcome")
        # An access done before the reset is acknowledged at E, one withdrawn
        # and made again after it at a later edge
        misplaced = (outcome == "after" and int(edge) != 0) or (outcome == "before" and int(edge) <= 0)
        if misplaced:
            notes.append(f"{outcome} outcome acknowledged at E{int(edge):+d}")
        results[case][offset] = outcome
        if misplaced:
            failures["edge"].append((case, offset))
        if hang:
            failures["hang"].append((case, offset))
        if pulse:
            failures["ack"].append((case, offset))
        if outcome == "none":
            failures["outcome"].append((case, offset))
        edge_note = f"E{int(edge):+d}" if acked == "1" else "none"
        trial_lines.append(f"TRIAL {case:5} {offset:6d} ps {outcome:6} ack at {edge_note:5} next ack "
                           f"{later_cycles if later_acked == '1' else 'none':>4} "
                           f"{'ok' if not notes else 'FAIL ' + ', '.join(notes)}")
(args.work / "trials.log").write_text("\n".join(trial_lines) + "\n")

judged = sum(len(trials[case]) for case in CASES)
check("ack", judged > 0 and not failures["ack"],
      f"reg_ack rose once and held until reg_req fell in {judged - len(failures['ack'])} of {judged} trials")
check("outcome", judged > 0 and not failures["outcome"],
      f"exactly one outcome in {judged - len(failures['outcome'])} of {judged} trials")
check("hang", judged > 0 and not failures["hang"],
      f"next access acknowledged within 300 reg_clk cycles in {judged - len(failures['hang'])} of {judged} trials")
check("edge", judged > 0 and not failures["edge"],
      f"after at E and before later than E in {judged - len(failures['edge'])} of {judged} trials")


def spans(case, found):
    """Runs of neighbouring offsets of the sweep, as from..to ps."""
    order = {offset: index for index, offset in enumerate(sorted(trials[case]))}
    runs = []
    for offset in sorted(found):
        if runs and order[offset] == order[runs[-1][1]] + 1:
            runs[-1][1] = offset
        else:
            runs.append([offset, offset])
    return ", ".join(f"{low}" if low == high else f"{low}..{high}" for low, high in runs)


for name in ("ack", "outcome", "hang", "edge"):
    for case in CASES:
        found = [offset for failed_case, offset in failures[name] if failed_case == case]
        if found:
            print(f"  {name} {case}: {len(found)} trials at {spans(case, found)} ps before E")
            first = next(line for line in trial_lines if re.match(rf"TRIAL {case:5} {found[0]:6d} ps", line))
            print(f"    {first}")

# One switch from after to before as the reset moves earlier
for case in CASES:
    ordered = sorted(results[case].items())
    if not ordered:
        check(f"switch.{case}", False, f"{case}: no trials")
        continue
    positions = [offset for offset, _ in ordered]
    outcomes = [outcome for _, outcome in ordered]
    first_other = next((i for i, o in enumerate(outcomes) if o != "after"), None)
    last_other = next((i for i in range(len(outcomes) - 1, -1, -1) if outcomes[i] != "before"), None)
    if first_other is None or last_other is None or first_other == 0 or last_other == len(outcomes) - 1:
        check(f"switch.{case}", False, f"{case}: the sweep does not run from after to before "
              f"({outcomes.count('after')} after, {outcomes.count('before')} before)")
        continue
    if first_other > last_other:
        low, high = positions[last_other], positions[first_other]
        band = 0
        mixed = []
    else:
        low, high = positions[first_other - 1], positions[last_other + 1]
        band = positions[last_other] - positions[first_other]
        mixed = outcomes[first_other:last_other + 1]
    resolved = positions[first_other] - positions[first_other - 1] <= FINE_STEP and \
        positions[last_other + 1] - positions[last_other] <= FINE_STEP
    switches = sum(1 for a, b in zip(outcomes, outcomes[1:]) if a != b)
    good = band <= BAND_LIMIT and "none" not in mixed and resolved
    check(f"switch.{case}", good,
          f"{case}: after up to {low} ps and before from {high} ps before E, boundary at {(low + high) / 2:.0f} ps, "
          f"mixed band {band} ps{' with trials of neither outcome' if 'none' in mixed else ''} ({switches} changes, limit {BAND_LIMIT} ps, "
          f"{'resolved to' if resolved else 'not resolved to'} {FINE_STEP} ps)")

# Where reg_ack rose, by outcome
for case in CASES:
    spread = {}
    for offset, outcome in results[case].items():
        fields = trials[case][offset]
        if fields[0] == "1":
            spread.setdefault(outcome, set()).add(int(fields[5]))
    print(f"REGS TIMING EDGES {case}: " + ", ".join(
        f"{outcome} at {' '.join(f'E{edge:+d}' for edge in sorted(found))}" for outcome, found in sorted(spread.items())))

print(f"REGS TIMING TRIALS {args.work / 'trials.log'}")
finish()
