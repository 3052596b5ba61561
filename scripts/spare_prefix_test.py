#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares import SPARE_PREFIX, cluster_member  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = ["constraints", "scan_flops", "chains", "unloaded_buffer", "flat_timing", "scan_shift", "reset_sim",
         "scan_in_reach", "scan_in_reach_top"]


class NotRun(Exception):
    pass


def planted_name(name):
    member = cluster_member(name)
    if member is None:
        raise SystemExit(f"spare-prefix: {name} is not a spare name ({SPARE_PREFIX}NN_CELL)")
    return f"planted_{member[1]}"


def require(*paths):
    absent = [path for path in paths if not os.path.exists(os.path.join(ROOT, path))]
    if absent:
        raise NotRun("missing " + ", ".join(absent))


def run(command, log, env=None):
    full = dict(os.environ, **(env or {}))
    with open(os.path.join(ROOT, log), "w") as file:
        status = subprocess.run(command, cwd=ROOT, env=full, stdout=file, stderr=subprocess.STDOUT).returncode
    return status, open(os.path.join(ROOT, log), errors="replace").read()


def rename_text(source, target, old, new):
    text = open(os.path.join(ROOT, source), errors="replace").read()
    text, count = re.subn(r"(?<![\w$])" + re.escape(old) + r"(?![\w$])", new, text)
    if count == 0:
        raise NotRun(f"{old} does not occur in {source}")
    os.makedirs(os.path.dirname(os.path.join(ROOT, target)), exist_ok=True)
    with open(os.path.join(ROOT, target), "w") as file:
        file.write(text)
    return count


def first_line(text, pattern):
    for line in text.splitlines():
        if re.search(pattern, line):
            return line.strip()
    return None


class Test:
    def __init__(self, args):
        self.args = args
        self.out = args.out
        self.flop = args.flop
        self.buffer = args.buffer
        self.planted_flop = planted_name(args.flop)
        self.planted_buffer = planted_name(args.buffer)
        os.makedirs(os.path.join(ROOT, self.out), exist_ok=True)
        self.prepared = {}

    def path(self, *parts):
        return os.path.join(self.out, *parts)

    def openroad(self, script, log, env):
        env = dict(env, LEVEL=self.args.level, BUILD_DIR=self.path("flow"))
        return run([self.args.openroad, "-exit", "-no_init", "-no_splash", "-threads", str(self.args.threads), script],
                   log, env)

    # planted copies, each made once
    def planted_odb(self, source, renames, name):
        if name not in self.prepared:
            require(source)
            target = self.path(name)
            status, text = self.openroad("scripts/spare_plant.tcl", self.path(f"{name}.log"),
                                         {"PLANT_IN": source, "PLANT_OUT": target, "PLANT_RENAME": " ".join(renames)})
            if status != 0:
                raise NotRun(f"planting in {source} failed, see {self.path(name + '.log')}")
            self.prepared[name] = target
        return self.prepared[name]

    def planted_placed(self):
        return self.planted_odb(self.args.placed, [self.flop, self.planted_flop, self.buffer, self.planted_buffer],
                                "planted_placed.odb")

    def planted_routed(self):
        return self.planted_odb(self.args.routed, [self.flop, self.planted_flop], "planted_routed.odb")

    def planted_bank(self):
        if "bank" not in self.prepared:
            folder = os.path.dirname(self.args.netlist)
            require(self.args.netlist, os.path.join(folder, "final.spef"))
            rename_text(self.args.netlist, self.path("bank", "final.v"), self.flop, self.planted_flop)
            rename_text(os.path.join(folder, "final.spef"), self.path("bank", "final.spef"), self.flop, self.planted_flop)
            self.prepared["bank"] = self.path("bank")
        return self.prepared["bank"]

    # each case gives (status, output) of the original and of the planted copy
    def odb_check(self, check, original, planted):
        env = {"PREFIX_CHECK": check, "PREFIX_FLOP": self.planted_flop, "PREFIX_OUT": self.path(),
               "PREFIX_BUFFER": self.buffer}
        first = self.openroad("scripts/spare_prefix.tcl", self.path(f"{check}_original.log"), dict(env, PREFIX_ODB=original))
        env["PREFIX_BUFFER"] = self.planted_buffer
        second = self.openroad("scripts/spare_prefix.tcl", self.path(f"{check}_planted.log"), dict(env, PREFIX_ODB=planted))
        return first, second

    def constraints(self):
        require(self.args.placed)
        return self.odb_check("constraints", self.args.placed, self.planted_placed())

    def scan_flops(self):
        require(self.args.placed)
        return self.odb_check("scan_flops", self.args.placed, self.planted_placed())

    def chains(self):
        require(self.args.routed)
        return self.odb_check("chains", self.args.routed, self.planted_routed())

    def unloaded_buffer(self):
        require(self.args.placed)
        return self.odb_check("unloaded_buffer", self.args.placed, self.planted_placed())

    def flat_timing(self):
        require(os.path.join(self.args.top, "final.v"), os.path.join(self.args.dispatch, "final.v"))
        results = []
        for kind, bank in (("original", os.path.dirname(self.args.netlist)), ("planted", self.planted_bank())):
            command = [sys.executable, "scripts/flat_timing.py", "--top", f"fib_top={self.args.top}",
                       "--partition", f"fib_bank={bank}", "--partition", f"fib_dispatch={self.args.dispatch}",
                       "--sdc", self.args.sdc, "--corners", "SS", "--threads", str(self.args.threads),
                       "--out", self.path(f"flat_{kind}")]
            results.append(run(command, self.path(f"flat_timing_{kind}.log")))
        return results

    def scan_shift(self):
        chains = self.args.chains
        require(self.args.netlist, chains + ".json", chains + ".csv")
        results = []
        for kind, netlist in (("original", self.args.netlist), ("planted", self.path("bank", "final.v"))):
            if kind == "planted":
                self.planted_bank()
            command = [sys.executable, "scripts/scan_shift.py", "fib_bank", "--netlist", netlist, "--chains", chains,
                       "--out", self.path(f"scan_{kind}"), "--cells", self.path("cells"), "--jobs", str(self.args.jobs)]
            results.append(run(command, self.path(f"scan_shift_{kind}.log")))
        return results

    def reset_sim(self):
        require(os.path.join(self.args.dispatch, "final.v"))
        results = []
        for kind, netlist in (("original", self.args.netlist), ("planted", self.path("bank", "final.v"))):
            if kind == "planted":
                self.planted_bank()
            command = [sys.executable, "scripts/reset_sim.py", "--view", "partitions", "--design", self.args.design,
                       "--bank-netlist", netlist, "--dispatch-netlist", os.path.join(self.args.dispatch, "final.v"),
                       "--cells", self.path("cells"), "--out", self.path(f"reset_{kind}")]
            results.append(run(command, self.path(f"reset_sim_{kind}.log")))
        return results

    def reach(self, kind, top, bank):
        command = [sys.executable, "scripts/scan_in_reach.py", "--top", f"fib_top={top}",
                   "--partition", f"fib_bank={bank}",
                   "--partition", f"fib_dispatch={os.path.join(self.args.dispatch, 'final.v')}"]
        return run(command, self.path(f"{kind}.log"))

    def scan_in_reach(self):
        top = os.path.join(self.args.top, "final.v")
        require(top, os.path.join(self.args.dispatch, "final.v"), self.args.netlist)
        self.planted_bank()
        return (self.reach("scan_in_reach_original", top, self.args.netlist),
                self.reach("scan_in_reach_planted", top, self.path("bank", "final.v")))

    def scan_in_reach_top(self):
        top = os.path.join(self.args.top, "final.v")
        require(top, os.path.join(self.args.dispatch, "final.v"), self.args.netlist)
        found = re.search(r"^\s*SDFH\w+\s+(" + re.escape(SPARE_PREFIX) + r"\d+_SDFHx1_1)\s",
                          open(os.path.join(ROOT, top)).read(), re.M)
        if not found:
            raise NotRun(f"{top} has no spare flop yet")
        rename_text(top, self.path("top", "final.v"), found.group(1), planted_name(found.group(1)))
        return (self.reach("scan_in_reach_top_original", top, self.args.netlist),
                self.reach("scan_in_reach_top_planted", self.path("top", "final.v"), self.args.netlist))

    # the line that shows each planted case failing, and the original passing
    def expectations(self, case):
        flop = re.escape(self.planted_flop)
        return {
            "constraints": (None, r"constraints: FAIL check_setup found constraint gaps"),
            "scan_flops": (None, r"no clock port found for " + flop),
            "chains": (None, r"scan flops are in no chain"),
            "unloaded_buffer": (None, r"removal would take " + re.escape(self.planted_buffer)),
            "flat_timing": (r"register clock pins get no clock, first", r"register clock pins get no clock, first .*" + flop),
            "scan_shift": (None, flop + r" on no chain"),
            "reset_sim": (None, flop + r" .*has a tied clock"),
            "scan_in_reach": (None, r"scan flop " + flop + r" has a tied"),
            "scan_in_reach_top": (None, r"scan flop planted_\w+ has a tied"),
        }[case]

    def judge(self, case):
        try:
            (first_status, first_text), (second_status, second_text) = getattr(self, case)()
        except NotRun as reason:
            return None, f"NOT RUN, {reason}"
        unwanted, wanted = self.expectations(case)
        # flat timing may fail on other grounds with a mixed set of levels, so only its
        # clock-pin line is judged
        if unwanted:
            original_good = first_line(first_text, unwanted) is None
            planted_failed = first_line(second_text, wanted) is not None
        else:
            original_good = first_status == 0
            planted_failed = second_status != 0 and first_line(second_text, wanted) is not None
        shown = first_line(second_text, wanted) or (second_text.strip().splitlines() or ["no output"])[-1]
        # check_setup's findings that the constraint check kept stand just before its verdict
        if case == "constraints":
            lines = second_text.strip().splitlines()
            headings = [index for index, line in enumerate(lines) if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line)]
            kept = lines[headings[-1]:-1] if headings else []
            planted_failed = planted_failed and any(self.planted_flop in line for line in kept)
            shown = " / ".join(kept + [shown])
        original = "passes" if original_good else "FAILS"
        planted = "fails as expected" if planted_failed else "DOES NOT FAIL"
        return original_good and planted_failed, f"original {original}, planted {planted}: {shown}"


def main():
    parser = argparse.ArgumentParser(description="Plant one spare flop without the spare prefix and see each check that "
                                                 "lists registers or clock pins fail.")
    parser.add_argument("--level", default="fib_bank_f1100", help="flow level whose libraries and constraints are read")
    parser.add_argument("--placed", default="build/fib_bank_f1100/9_dpl.odb")
    parser.add_argument("--routed", default="build/fib_bank_f1100/final.odb")
    parser.add_argument("--netlist", default="build/fib_bank_f1100/final.v", help="the bank's netlist, beside its final.spef")
    parser.add_argument("--chains", default="build/fib_bank_f1100/final_scan_chains")
    parser.add_argument("--top", default="build/fib_top_f1100", help="folder with the top's final.v and final.spef")
    parser.add_argument("--dispatch", default="build/fib_dispatch_f1100")
    parser.add_argument("--design", default="designs/fib_top_f1100.json")
    parser.add_argument("--sdc", default="flow/fib_top_f1100/fib_top_f1100.sdc")
    parser.add_argument("--flop", default="spare_05_SDFHx1_1")
    parser.add_argument("--buffer", default="spare_05_BUFx2")
    parser.add_argument("--cases", nargs="+", choices=CASES, default=CASES)
    parser.add_argument("--out", default="build/spare_checks/prefix")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    if os.path.exists(os.path.join(ROOT, args.out)):
        shutil.rmtree(os.path.join(ROOT, args.out))
    test = Test(args)
    verdicts = []
    # Each case's line, with the planted copy's own failure message, goes to the summary
    # file. The console shows that line only for a case that did not behave, so that the
    # planted copies' expected failure messages are not read as failures of the run.
    summary = os.path.join(args.out, "summary.txt")
    with open(os.path.join(ROOT, summary), "w") as file:
        for case in args.cases:
            good, line = test.judge(case)
            verdicts.append(good)
            file.write(f"spare-prefix: {case}: {line}\n")
            file.flush()
            if good:
                print(f"spare-prefix: {case}: the original passes and the planted copy is caught", flush=True)
            else:
                print(f"spare-prefix: {case}: {line}", flush=True)
    failed = [case for case, good in zip(args.cases, verdicts) if not good]
    if failed:
        print(f"spare-prefix: FAIL, {' '.join(failed)} (each case's line in {summary})")
        return 1
    print(f"spare-prefix: PASS, every planted case failed and every original passed "
          f"(the planted copies' failure lines in {summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
