#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TRACE = re.compile(r"^PORT_TRACE (\S+) (cycle|end) (\d+) hash ([0-9a-f]{16})$")
SUMMARY = re.compile(r"^(PASS|FAIL) (\S+)\s+[\d.]+ s\s+(\S+)$")
BIND = re.compile(r"\bbind\s+(\w+)\s+port_trace\b.*?\.WIDTH\s*\(\s*\$bits\s*\(\s*\{([^}]*)\}\s*\)\s*\)"
                  r".*?\.ports\s*\(\s*\{([^}]*)\}\s*\)", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


# BENCH VERDICTS
def read_summary(path):
    verdicts = {}
    for line in Path(path).read_text().splitlines():
        match = SUMMARY.match(line.strip())
        if not match:
            raise ValueError(f"{path}: line not understood: {line!r}")
        verdicts[match.group(2)] = match.group(1)
    return verdicts


# TRACE LINES
def read_trace(path):
    samples = {}
    ends = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        if not line.startswith("PORT_TRACE "):
            continue
        match = TRACE.match(line.strip())
        if not match:
            raise ValueError(f"{path}: trace line not understood: {line!r}")
        instance, kind, cycle, value = match.group(1), match.group(2), int(match.group(3)), match.group(4)
        table, key = (samples, (cycle, instance)) if kind == "cycle" else (ends, instance)
        if key in table:
            raise ValueError(f"{path}: {instance} reported {kind} {cycle} twice")
        table[key] = (cycle, value) if kind == "end" else value
    return samples, ends


# PORTS OF THE RTL
def matching_parenthesis(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced parentheses")


def module_ports(path, module):
    text = COMMENT.sub(" ", Path(path).read_text())
    match = re.search(rf"\bmodule\s+{module}\b", text)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    position = match.end()
    while True:
        rest = text[position:]
        skipped = re.match(r"\s*import\s+[^;]*;", rest)
        if skipped:
            position += skipped.end()
            continue
        if re.match(r"\s*#\s*\(", rest):
            position = matching_parenthesis(text, text.index("(", position)) + 1
            continue
        break
    start = text.index("(", position)
    items = text[start + 1:matching_parenthesis(text, start)].split(",")
    ports = []
    for item in items:
        name = re.search(r"(\w+)\s*$", item.strip())
        if not name:
            raise ValueError(f"{path}: port not understood: {item.strip()!r}")
        ports.append(name.group(1))
    return ports


def check_ports(monitor, rtl):
    problems = []
    binds = BIND.findall(COMMENT.sub(" ", Path(monitor).read_text()))
    if not binds:
        return [f"{monitor}: no bind of port_trace"]
    for module, counted, connected in binds:
        traced = [name.strip() for name in connected.split(",") if name.strip()]
        if traced != [name.strip() for name in counted.split(",") if name.strip()]:
            problems.append(f"{module}: the ports counted for WIDTH are not the ports connected")
            continue
        declared = module_ports(Path(rtl) / f"{module}.sv", module)
        missing = [name for name in declared if name not in traced]
        unknown = [name for name in traced if name not in declared]
        if missing or unknown:
            problems.append(f"{module}: ports not traced {missing or 'none'}, traced but not ports {unknown or 'none'}")
        else:
            print(f"ports {module:16} {len(declared)} of {len(declared)} traced")
    return problems


# ONE RUN
def compare_run(run, reference, candidate, instances):
    problems = []
    traces = []
    for side in (reference, candidate):
        verdict = side["verdicts"].get(run)
        if verdict != "PASS":
            problems.append(f"{side['name']} bench {verdict or 'has no result'}")
        try:
            traces.append(read_trace(side["folder"] / f"{run}.log"))
        except (OSError, ValueError) as error:
            problems.append(f"{side['name']}: {error}")
            traces.append(None)
    if None in traces:
        return False, False, "; ".join(problems)

    (reference_samples, reference_ends), (candidate_samples, candidate_ends) = traces
    common = sorted(set(reference_samples) & set(candidate_samples))
    differing = [key for key in common if reference_samples[key] != candidate_samples[key]]
    if differing:
        cycle, instance = differing[0]
        problems.insert(0, f"hashes differ by cycle {cycle} at {instance}, "
                           f"{len(differing)} of {len(common)} samples")

    for side, samples, ends, other in ((reference, reference_samples, reference_ends, candidate_samples),
                                       (candidate, candidate_samples, candidate_ends, reference_samples)):
        alone = sorted(set(samples) - set(other))
        if alone:
            problems.append(f"{len(alone)} samples only in {side['name']}, the first at cycle {alone[0][0]} "
                            f"at {alone[0][1]}")
        if len(ends) != instances:
            problems.append(f"{side['name']} printed the end of {len(ends)} instances, expected {instances}")

    both = sorted(set(reference_ends) & set(candidate_ends))
    for side, ends in ((reference, reference_ends), (candidate, candidate_ends)):
        lacking = sorted((set(reference_ends) | set(candidate_ends)) - set(ends))
        if lacking:
            problems.append(f"{side['name']} has no end line for {', '.join(lacking)}")
    ends_apart = sorted({(reference_ends[name][0], candidate_ends[name][0]) for name in both
                         if reference_ends[name][0] != candidate_ends[name][0]})
    for reference_cycle, candidate_cycle in ends_apart:
        count = sum(1 for name in both if (reference_ends[name][0], candidate_ends[name][0]) ==
                    (reference_cycle, candidate_cycle))
        problems.append(f"the run ends at cycle {reference_cycle} in {reference['name']} and {candidate_cycle} "
                        f"in {candidate['name']} at {count} instances")
    end_differing = [name for name in both
                     if reference_ends[name][0] == candidate_ends[name][0] and reference_ends[name] != candidate_ends[name]]
    if end_differing and not differing:
        problems.insert(0, f"hashes differ by the end, cycle {reference_ends[end_differing[0]][0]}, "
                           f"at {end_differing[0]}")
    elif end_differing:
        problems.append(f"end hashes differ at {len(end_differing)} instances")

    if problems:
        return False, bool(differing or end_differing), "; ".join(problems)
    end_cycles = sorted({cycle for cycle, _ in reference_ends.values()})
    return True, False, (f"{len(reference_ends)} instances, {len(common)} samples and the end at cycle "
                  f"{'/'.join(str(cycle) for cycle in end_cycles)} the same")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="folder of the reference runs")
    parser.add_argument("--candidate", required=True, help="folder of the runs compared with it")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--monitor", help="bind file whose port lists are checked against --rtl")
    parser.add_argument("--rtl")
    args = parser.parse_args()
    if args.monitor and not args.rtl:
        parser.error("--monitor needs --rtl")
    runs = args.runs.split()
    problems = []

    if args.monitor:
        try:
            problems += check_ports(args.monitor, args.rtl)
        except (OSError, ValueError) as error:
            problems.append(f"ports: {error}")
        for problem in problems:
            print(f"ports FAIL {problem}")

    sides = []
    for name, folder in (("reference", args.reference), ("candidate", args.candidate)):
        folder = Path(folder)
        try:
            verdicts = read_summary(folder / "summary.txt")
        except (OSError, ValueError) as error:
            problems.append(f"{name}: {error}")
            verdicts = {}
        sides.append({"name": name, "folder": folder, "verdicts": verdicts})

    same = 0
    differ = 0
    for run in runs:
        passed, differs, detail = compare_run(run, sides[0], sides[1], args.instances)
        same += passed
        differ += differs
        print(f"{'PASS' if passed else 'FAIL'} {run:16} {detail}")
    if not runs:
        problems.append("no runs named")

    failed = len(runs) - same
    if failed or problems:
        print(f"port traces: FAIL, {failed} of {len(runs)} runs not the same ({differ} with differing hashes)"
              f"{', ' + '; '.join(problems) if problems else ''}")
        return 1
    print(f"port traces: PASS, {len(runs)} runs the same at {args.instances} instances, "
          f"{sides[1]['folder']} against {sides[0]['folder']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
