#!/usr/bin/env python3
# Replay a testbench trace through the reference model

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bmu_model  # noqa: E402

KIT_CELLS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"


def bench_sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for macro in design.get("macros") or []:
        if isinstance(macro, dict):
            files += macro.get("model", [])
    bench = design["bench"]
    return files, bench["files"], bench.get("inc", [])


def build(build_dir):
    rtl, bench, inc = bench_sources()
    cells = [os.path.join(KIT_CELLS, name) for name in sorted(os.listdir(KIT_CELLS))
             if name.startswith("asap7sc7p5t_") and any(kind in name for kind in ("SEQ", "SIMPLE", "INVBUF", "AO"))]
    macros = [os.path.join(ROOT, "tb", "macros", name) for name in sorted(os.listdir(os.path.join(ROOT, "tb", "macros")))]
    sources = [os.path.join(ROOT, path) for path in rtl]
    sources += [path for path in macros if os.path.relpath(path, ROOT) not in rtl + bench]
    sources += cells + [os.path.join(ROOT, path) for path in bench]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", "bmu_tb", "--Mdir", build_dir, "-o", "sim"]
    command += ["-I" + os.path.join(ROOT, path) for path in inc]
    command += sources
    print("model check: building the testbench in %s" % build_dir, flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        raise SystemExit("model check: FAIL, the testbench did not build")
    return os.path.join(build_dir, "sim")


def run_bench(simulator, test, seed, trace_path):
    print("model check: running +test=%s +seed=%d +trace" % (test, seed), flush=True)
    with open(trace_path, "w") as out:
        result = subprocess.run([simulator, "+test=%s" % test, "+seed=%d" % seed, "+trace", "+period_ns=1"],
                                stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit("model check: FAIL, the bench run exited with %d" % result.returncode)


def read_trace(path):
    """Return the trace records in the order the testbench handles them within a cycle."""
    records = []
    verdict = None
    order = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
            if not line.startswith("TRACE "):
                continue
            parts = line.split()
            kind = parts[1]
            order += 1
            if kind == "R":
                records.append((int(parts[2]), -1, 0, 0, order, ("R", int(parts[3]), int(parts[4]))))
            elif kind == "X":
                start, end, link, count = (int(value) for value in parts[2:6])
                beats = []
                for text in parts[6:6 + count]:
                    data, keep, last = text.split("/")
                    beats.append((int(data, 16), int(keep, 16), int(last)))
                records.append((start, 0, link, 0, order, ("S", link, beats[0][0])))
                records.append((end, 0, link, 1, order, ("X", link, beats)))
            elif kind == "C":
                beats = [int(parts[4], 16), int(parts[5], 16)][:int(parts[3])]
                records.append((int(parts[2]), 1, 0, 0, order, ("C", beats)))
            elif kind == "E":
                link = int(parts[3])
                records.append((int(parts[2]), 2, link, 0, order, ("E", link, int(parts[4], 16))))
            elif kind == "H":
                records.append((int(parts[2]), 3, 0, 0, order, ("H", int(parts[3]), int(parts[4], 16))))
    records.sort(key=lambda record: record[:5])
    return records, verdict


def replay(records):
    model = bmu_model.BmuModel()
    counts = dict(host=0, events=0, mpdus=0, completions=0)
    last_report = 0
    in_reset = False
    for record in records:
        cycle = record[0]
        item = record[5]
        model.now = cycle
        kind = item[0]
        if kind == "R":
            if item[1] == 0:
                in_reset = True
                model.reset(bool(item[2]))
            else:
                in_reset = False
            continue
        if in_reset:
            continue
        if kind == "S":
            model.tx_start(item[1], item[2])
        elif kind == "X":
            model.tx_end(item[1], item[2])
            counts["mpdus"] += 1
        elif kind == "C":
            model.completion(item[1])
            counts["completions"] += 1
        elif kind == "E":
            model.event(item[1], item[2])
            counts["events"] += 1
        elif kind == "H":
            model.host_beat(item[2], bool(item[1]))
            counts["host"] += 1
        if cycle - last_report >= 5000:
            last_report = cycle
            print("model check: cycle %d, %d host beats, %d events, %d TX MPDUs, %d completions, %d errors"
                  % (cycle, counts["host"], counts["events"], counts["mpdus"], counts["completions"],
                     len(model.errors)), flush=True)
    model.check_drained("end of trace")
    return model, counts


def main():
    parser = argparse.ArgumentParser(description="Check a testbench run against the reference model.")
    parser.add_argument("--test", default="random", help="bench run to trace (default random)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", help="check this trace file instead of running the bench")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "model_check"))
    args = parser.parse_args()

    trace_path = args.trace
    if trace_path is None:
        os.makedirs(args.build, exist_ok=True)
        simulator = build(os.path.join(args.build, "obj"))
        trace_path = os.path.join(args.build, "trace_%s.txt" % args.test)
        run_bench(simulator, args.test, args.seed, trace_path)

    print("model check: reading %s" % trace_path, flush=True)
    records, verdict = read_trace(trace_path)
    if not records:
        print("model check: FAIL, the trace holds no records")
        return 1
    model, counts = replay(records)
    print("model check: %d host beats, %d events, %d TX MPDUs, %d completions replayed"
          % (counts["host"], counts["events"], counts["mpdus"], counts["completions"]))
    print("model check: %s" % ", ".join("%s %d" % item for item in model.stats.items()))
    for message in model.errors[:20]:
        print("model check: mismatch %s" % message)
    if verdict != "BENCH PASS":
        print("model check: the bench run itself ended with %s" % (verdict or "no verdict"))
    if model.errors or counts["mpdus"] == 0:
        print("model check: FAIL, %d mismatches" % len(model.errors))
        return 1
    print("model check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
