#!/usr/bin/env python3
# ==============================================================================
# views_manifest.py
# Hand-off views of both levels, traced to their runs
# ==============================================================================

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import sys
from collections import Counter

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RESULTS     = "build/flow/results/ihp-sg13g2"
LOGS        = "build/flow/logs/ihp-sg13g2"
SIGNOFF     = "build/signoff"
FLAT        = "build/flat/flat_timing.txt"
SCAN        = "build/checks/scan"
NETSIM      = "build/netsim/sim"
SIGNOFF_ALL = "build/signoff_all"
PARTITION   = "txbf_part"
TOP         = "hull_txbf"
LEVELS      = [PARTITION, TOP]

MODES        = ["func", "shift", "capture"]
SOURCED_SDC  = ["flow.sdc", "test.sdc"]
CORNERS      = {"fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C", "slow": "slow_1p08V_125C"}
FLAT_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
RAILS        = ["VDD", "VSS"]
NETSIM_RUNS  = ["bist_apb", "bist_tap", "tap"]
TIMING_FILES = ["setup.rpt", "hold.rpt", "effective.sdc"]

# The hand-off netlist is sign-off's export of the final database, which
# leaves out filler, decap and tap cells and keeps the antenna diodes that
# the extraction holds. The power-pin netlist keeps every instance.
SIGNOFF_NETLIST_LEAVES_OUT = {"CORE_SPACER"}

# The top's hand-off database is its supply tap ECO, with its own sign-off
# configuration. The top's models are written from sign-off's netlists and
# extraction of each corner (scripts/timing_model.tcl), its abstract from
# the final database.
VARIANTS       = {PARTITION: "eco", TOP: "taps"}
SIGNOFF_NAMES  = {PARTITION: PARTITION, TOP: "hull_txbf_taps"}
MODELS         = "build/models"
FINAL_NETLISTS = [f"{RESULTS}/{TOP}/taps/6_final.v", f"{RESULTS}/{PARTITION}/eco/6_final.v"]
ECO_TARGETS    = {PARTITION: "make part_eco", TOP: "make top_taps"}


def final(level, name):
    return f"{RESULTS}/{level}/{VARIANTS[level]}/{name}"


def signoff_folder(level):
    return f"{SIGNOFF}/{SIGNOFF_NAMES[level]}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def mtime(path):
    return os.stat(path).st_mtime_ns


def instance_counts(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    counts = Counter()
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match[1] != "module":
                counts[match[1]] += 1
    return counts


class Views:
    def __init__(self, views, check_only):
        self.views      = views
        self.check_only = check_only
        self.errors     = []
        self.parts      = []
        self.runs       = {}
        self.hashes     = {}
        self.written    = {}
        self.verdicts   = {}

    def fail(self, message):
        self.errors.append(message)

    def need(self, path, what):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            self.fail(f"no {what}: {path}")
            return False
        return True

    def digest(self, path):
        if path not in self.hashes:
            self.hashes[path] = sha256(path)
        return self.hashes[path]

    def add(self, destination, source, run, copied=True):
        self.parts.append((destination, source, run, copied))

    # --------------------------------------------------------------------------
    # Sign-off folder of a level
    # --------------------------------------------------------------------------
    # A sign-off folder counts only with the verdict PASS and when every part
    # of the final database that it judged is still the same file. Its
    # reports, parasitics and LVS netlist are taken on those grounds alone.
    def read_signoff(self, level):
        folder = signoff_folder(level)
        if not self.need(f"{folder}/report.json", f"sign-off report of {level}"):
            return None
        try:
            with open(f"{folder}/report.json") as stream:
                report = json.load(stream)
            verdict, version, inputs = report["verdict"], report["version"], report["inputs"]
        except (ValueError, KeyError) as error:
            self.fail(f"{level}: {folder}/report.json can't be read ({error})")
            return None
        if verdict != "PASS":
            self.fail(f"{level}: {folder} has the verdict {verdict}, not PASS")
        self.runs[level] = f"signoff {version} {folder} {verdict}"
        self.verdicts[level] = f"{folder}, signoff {version}, verdict {verdict}"

        # The synthesis netlist that sign-off also read is no part of the set
        for path, judged in sorted(inputs.items()):
            if not path.startswith(f"{RESULTS}/") or not re.search(r"/(eco|taps)/", path):
                continue
            if not os.path.isfile(path):
                self.fail(f"{level}: {folder} judged {path}, which is missing")
            elif self.digest(path) != judged:
                self.fail(f"{level}: {folder} judged {path} with sha256 {judged[:16]}, "
                          f"the file now has {self.digest(path)[:16]}: that sign-off run is of another database")
        return report

    def judged(self, report, level, path, owner):
        """Hash of path in the sign-off report of owner, which must list it."""
        judged = report["inputs"].get(path) if report else None
        if report and judged is None:
            self.fail(f"{level}: sign-off of {owner} did not judge {path}")
        return judged

    # --------------------------------------------------------------------------
    # Views of a level
    # --------------------------------------------------------------------------
    def level_views(self, level, reports):
        report = reports[level]
        folder = signoff_folder(level)
        run    = self.runs.get(level, f"signoff {folder}")
        flow   = ECO_TARGETS[level]

        # Layout and its database
        for name in ["6_final.odb", "6_final.gds"]:
            if self.need(final(level, name), f"final database of {level}"):
                self.judged(report, level, final(level, name), level)
        self.add(f"{level}/{level}.gds", final(level, "6_final.gds"), f"{flow}, judged by {run}")

        # Abstract and timing views. The partition's are inputs of the top's
        # sign-off. The top's are written by this target from its judged
        # database, so each must be newer than it.
        abstracts = [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]
        if level == PARTITION:
            for name in abstracts:
                if self.need(final(level, name), f"abstract view of {level}"):
                    self.judged(reports[TOP], level, final(level, name), TOP)
                self.add(f"{level}/{name}", final(level, name), f"make part_abstract, judged by {self.runs.get(TOP)}")
        elif not self.check_only:
            self.top_models(level, run)

        # Netlists, held to the instances that sign-off's session counted in
        # the judged database
        masters = self.masters(level)
        netlist = f"{folder}/layout/final.v"
        if self.need(netlist, f"netlist of {level}") and masters:
            kept = {name: count for name, (kind, count) in masters.items() if kind not in SIGNOFF_NETLIST_LEAVES_OUT}
            self.same_instances(level, netlist, kept)
        self.add(f"{level}/{level}.v", netlist, run)
        if not self.check_only:
            power = f"{self.views}/{level}/{level}_power.v"
            if self.need(power, f"power-pin netlist of {level}") and masters:
                self.same_instances(level, power, {name: count for name, (kind, count) in masters.items()})
            self.add(f"{level}/{level}_power.v", final(level, "6_final.odb"), "make views, write_verilog -include_pwr_gnd",
                     copied=False)

        # Constraints of each mode, and the files that they source
        for mode in MODES:
            path = f"constraints/{level}/{mode}.sdc"
            if self.need(path, f"{mode} constraints of {level}"):
                judged = self.judged(report, level, path, level)
                if judged and self.digest(path) != judged:
                    self.fail(f"{level}: {path} is not the file that {folder} judged")
            self.add(f"{level}/sdc/{mode}.sdc", path, f"repository, judged by {run}")
        for name in SOURCED_SDC:
            path = f"constraints/{level}/{name}"
            self.need(path, f"sourced constraints of {level}")
            self.add(f"{level}/sdc/{name}", path, "repository, sourced by the mode files")

        # Extraction of each sign-off corner
        for corner in CORNERS.values():
            path = f"{folder}/parasitics/{corner}.spef"
            self.need(path, f"{corner} parasitics of {level}")
            self.add(f"{level}/spef/{level}_{corner}.spef", path, run)

        # LVS netlist: Magic's extraction of the GDS, which the check compared
        # with the database instance by instance. The flow's and sign-off's
        # Verilog netlists leave the filler and decap cells out.
        self.lvs_netlist(level, report, folder, run)

        # Timing of every mode and corner. Sign-off writes a report of the
        # other checks (slew, skew, pulse width) only where they apply.
        for mode in MODES:
            for corner in CORNERS.values():
                session = f"{folder}/timing/{mode}/{corner}"
                for name in TIMING_FILES:
                    path = f"{session}/{name}"
                    if self.need(path, f"{mode} {corner} timing of {level}") and name.endswith(".rpt"):
                        with open(path) as stream:
                            if "Startpoint:" not in stream.read():
                                self.fail(f"{level}: {path} holds no path")
                others = sorted(set(glob.glob(f"{session}/*.rpt")) - {f"{session}/{name}" for name in TIMING_FILES})
                for path in [f"{session}/{name}" for name in TIMING_FILES] + others:
                    self.add(f"{level}/reports/timing/{mode}/{corner}/{os.path.basename(path)}", path, run)

        # Static IR drop of each rail, with its worst pin
        found = [self.need(f"{folder}/ir/{rail}.{kind}", f"IR {kind} of {level}")
                 for rail in RAILS for kind in ("log", "voltage.csv")]
        for rail in RAILS:
            self.add(f"{level}/reports/ir/{rail}.log", f"{folder}/ir/{rail}.log", run)
        if all(found):
            self.written[f"{level}/reports/ir/ir_worst.txt"] = self.ir_worst(level)
        self.add(f"{level}/reports/ir/ir_worst.txt", f"{folder}/ir/*.voltage.csv", "make views, views_manifest.py",
                 copied=False)

        self.add(f"{level}/reports/signoff_report.json", f"{folder}/report.json", run)

    # The top's models, each from its sessions' logs and newer than the
    # netlists and extraction that they read
    def top_models(self, level, run):
        folder = signoff_folder(level)
        lef = f"{MODELS}/{level}.lef"
        if self.need(lef, f"abstract view of {level}") and \
           os.path.isfile(final(level, "6_final.odb")) and mtime(lef) < mtime(final(level, "6_final.odb")):
            self.fail(f"{level}: {lef} is older than 6_final.odb")
        self.add(f"{level}/{level}.lef", lef, "make views, write_abstract_lef of 6_final.odb")
        for corner, extraction in CORNERS.items():
            sources = [f"{folder}/layout/final.v", f"{folder}/parasitics/{extraction}.spef",
                       f"{SIGNOFF}/{PARTITION}/layout/final.v", f"{SIGNOFF}/{PARTITION}/parasitics/{extraction}.spef"]
            for step, name in [("transitions", f"{level}_{corner}_transitions.txt"), ("model", f"{level}_{corner}.lib")]:
                log  = f"{MODELS}/{corner}_{step}.log"
                path = f"{MODELS}/{name}"
                if self.need(log, f"{corner} {step} log of {level}"):
                    with open(log) as stream:
                        if not re.search(rf"^timing_model: {corner} {step} written to ", stream.read(), re.M):
                            self.fail(f"{level}: {log} does not end its {step} step")
                if self.need(path, f"{corner} {step} of {level}"):
                    for source in sources:
                        if self.need(source, f"input of the {corner} model of {level}") and mtime(path) < mtime(source):
                            self.fail(f"{level}: {path} is older than {source}")
                self.add(f"{level}/{name}", path,
                         f"make views, scripts/timing_model.tcl on the netlists and {extraction} extraction of {run}")

    def masters(self, level):
        """Instances of each master in the database that sign-off exported."""
        log = f"{signoff_folder(level)}/layout/export.log"
        if not self.need(log, f"sign-off layout export of {level}"):
            return {}
        masters = {}
        with open(log) as stream:
            for line in stream:
                if line.startswith("MASTER "):
                    _, name, kind, count, _ = line.split()
                    masters[name] = (kind, int(count))
        if not masters:
            self.fail(f"{level}: {log} lists no master")
        return masters

    def same_instances(self, level, netlist, expected):
        found = instance_counts(netlist)
        differ = sorted(name for name in set(found) | set(expected) if found.get(name, 0) != expected.get(name, 0))
        if differ:
            shown = ", ".join(f"{name} {found.get(name, 0)} not {expected.get(name, 0)}" for name in differ[:4])
            self.fail(f"{level}: {netlist} is not the judged database's netlist ({shown})")

    def lvs_netlist(self, level, report, folder, run):
        top = f"{folder}/lvs/{level}.ext"
        if not self.need(top, f"LVS extraction of {level}"):
            return
        compared = None
        for item in report.get("checks", {}).get("lvs", {}).get("items", []) if report else []:
            match = re.match(r"compared (\d+) instances", item.get("text", ""))
            if item.get("name") == f"top/{level}" and match:
                compared = int(match[1])
        with open(top) as stream:
            uses = [line.split()[1] for line in stream if line.startswith("use ")]
        cells = sorted(set(uses))
        for cell in cells:
            self.need(f"{folder}/lvs/{cell}.ext", f"extracted cell of {level}")
        uses = len(uses)
        if compared is None:
            self.fail(f"{level}: {folder}/report.json gives no count of the instances that LVS compared")
        elif uses != compared:
            self.fail(f"{level}: {top} holds {uses} instances, LVS compared {compared}")
        for cell in [level] + cells:
            self.add(f"{level}/lvs/{cell}.ext", f"{folder}/lvs/{cell}.ext", run)

    # --------------------------------------------------------------------------
    # Flat timing and netlist runs
    # --------------------------------------------------------------------------
    # The flat summary names none of its inputs. By default it reads each
    # level's netlist and slow and fast extraction from the sign-off folders,
    # which are held to the database above, so it must be newer than those.
    def flat_timing(self, sessions):
        if not self.need(FLAT, "flat timing summary"):
            return
        with open(FLAT) as stream:
            closing = (stream.read().strip().splitlines() or [""])[-1]
        match = re.match(r"flat_timing: (\d+) of (\d+) sessions pass$", closing)
        if not match or int(match[2]) != sessions or int(match[1]) != sessions:
            self.fail(f"{FLAT} does not close with all {sessions} sessions passed: '{closing}'")
        for level in LEVELS:
            read = [f"{signoff_folder(level)}/layout/final.v"] + \
                   [f"{signoff_folder(level)}/parasitics/{corner}.spef" for corner in FLAT_CORNERS]
            for path in read:
                if os.path.isfile(path) and mtime(FLAT) < mtime(path):
                    self.fail(f"{FLAT} is older than {path}, which it reads")
        self.add("reports/flat_timing.txt", FLAT, "make flat_timing")

    # Neither simulation records its netlists. Verilator's build record
    # (obj/*__verFiles.dat) holds the size and time of every file compiled,
    # so both final netlists must be there, unchanged since, and the log must
    # come after that build.
    def simulator_build(self, folder, logs, what):
        # A missing folder is reported with its logs
        if not os.path.isdir(folder):
            return
        records = glob.glob(f"{folder}/obj/*__verFiles.dat")
        if len(records) != 1:
            self.fail(f"{what}: no single simulator build record in {folder}/obj")
            return
        compiled = {}
        with open(records[0]) as stream:
            for line in stream:
                fields = re.match(r'^S\s+(\d+)\s+\d+\s+\d+\s+\d+\s+(\d+)\s+(\d+)\s+"[^"]*"\s+"([^"]+)"', line)
                if fields:
                    compiled[os.path.relpath(fields[4])] = (int(fields[1]), int(fields[2]) * 10**9 + int(fields[3]))
        for netlist in FINAL_NETLISTS:
            if netlist not in compiled:
                self.fail(f"{what}: {folder} was not built from {netlist}")
            elif os.path.isfile(netlist):
                status = os.stat(netlist)
                if (status.st_size, status.st_mtime_ns) != compiled[netlist]:
                    self.fail(f"{what}: {netlist} changed after {folder} was built from it")
        others = [path for path in compiled if path.endswith(".v") and path not in FINAL_NETLISTS
                  and path.startswith("build/flow/")]
        if others:
            self.fail(f"{what}: {folder} was also built from {' '.join(others)}")
        for log in logs:
            if os.path.isfile(log) and mtime(log) < mtime(records[0]):
                self.fail(f"{what}: {log} is older than its simulator build")

    # The transcripts of make signoff_all name the netlists that they ran on,
    # and must be newer than both
    def transcript(self, name, verdict, what):
        path = f"{SIGNOFF_ALL}/{name}"
        if not self.need(path, f"{what} transcript of make signoff_all"):
            return
        with open(path) as stream:
            text = stream.read()
        for netlist in FINAL_NETLISTS:
            if netlist not in text:
                self.fail(f"{what}: {path} does not name {netlist}")
            elif os.path.isfile(netlist) and mtime(path) < mtime(netlist):
                self.fail(f"{what}: {path} is older than {netlist}, so it ran on an earlier netlist")
        if not re.search(verdict, text, re.M):
            self.fail(f"{what}: {path} has no passing verdict")
        self.add(f"reports/netlist_runs/signoff_all_{name}", path, "make signoff_all")

    def netlist_runs(self):
        log = f"{SCAN}/scan_shift.log"
        if self.need(log, "scan shift log"):
            with open(log) as stream:
                if not re.search(r"^[1-9][0-9]* passed, 0 failed$", stream.read(), re.M):
                    self.fail(f"scan-sim: {log} has no passing verdict")
        self.need(f"{SCAN}/scan_chains.txt", "scan chain report")
        self.simulator_build(SCAN, [log], "scan-sim")
        self.add("reports/netlist_runs/scan_shift.log", log, "make scan-sim")
        self.add("reports/netlist_runs/scan_chains.txt", f"{SCAN}/scan_chains.txt", "make scan-sim")

        for run in NETSIM_RUNS:
            log = f"{NETSIM}/{run}.log"
            if self.need(log, f"netlist run {run}") and self.need(f"{NETSIM}/{run}.status", f"status of {run}"):
                with open(f"{NETSIM}/{run}.status") as stream:
                    status = stream.read().split()
                with open(log) as stream:
                    text = stream.read()
                if status[:1] != ["0"] or not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
                    self.fail(f"netlist-sim: {log} has no passing verdict")
            self.add(f"reports/netlist_runs/{run}.log", log, "make netlist-sim")

        self.simulator_build(NETSIM, [f"{NETSIM}/{run}.log" for run in NETSIM_RUNS], "netlist-sim")

        self.transcript("scan_sim.log", r"^[1-9][0-9]* passed, 0 failed$", "scan-sim")
        self.transcript("netlist_sim.log", r"^NETLIST-SIM PASS: ", "netlist-sim")

    # --------------------------------------------------------------------------
    # Worst point of each rail
    # --------------------------------------------------------------------------
    # The analysis writes every pin's voltage, and its log the worst drop to
    # three digits, which the pin found here must agree with
    def ir_worst(self, level):
        folder = f"{signoff_folder(level)}/ir"
        lines  = [f"{'rail':<5} {'supply_V':>9} {'worst_V':>9} {'drop_mV':>8} {'drop_pct':>8}  "
                  f"{'x_um':>10} {'y_um':>10}  {'layer':<8} {'terminal':<8} instance"]
        logged = {}
        for rail in RAILS:
            with open(f"{folder}/{rail}.log") as stream:
                text = stream.read()
            supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
            drop   = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
            if not supply or not drop:
                self.fail(f"{level}: {folder}/{rail}.log gives no supply or worst drop")
                return None
            logged[rail] = (float(supply[1]), float(drop[1]))
        nominal = max(supply for supply, _ in logged.values())

        for rail in RAILS:
            supply, logged_drop = logged[rail]
            worst = None
            with open(f"{folder}/{rail}.voltage.csv") as stream:
                for row in csv.DictReader(stream):
                    drop = abs(supply - float(row["Voltage"]))
                    if worst is None or drop > worst[0]:
                        worst = (drop, row)
            if worst is None:
                self.fail(f"{level}: {folder}/{rail}.voltage.csv holds no pin")
                return None
            drop, row = worst
            if abs(drop - logged_drop) > 0.006 * logged_drop:
                self.fail(f"{level}: worst drop {drop * 1e3:.3f} mV in {rail}.voltage.csv "
                          f"against {logged_drop * 1e3:.3f} mV in {rail}.log")
            lines.append(f"{rail:<5} {supply:9.3f} {float(row['Voltage']):9.6f} {drop * 1e3:8.3f} "
                         f"{100 * drop / nominal:8.3f}  {float(row['X location']):10.3f} "
                         f"{float(row['Y location']):10.3f}  {row['Layer']:<8} {row['Terminal']:<8} {row['Instance']}")
        return "\n".join(lines) + "\n"

    # --------------------------------------------------------------------------
    # Copy and manifest
    # --------------------------------------------------------------------------
    def copy(self):
        for destination, source, _, copied in self.parts:
            if not copied:
                continue
            target = f"{self.views}/{destination}"
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)
        for destination, text in self.written.items():
            with open(f"{self.views}/{destination}", "w") as stream:
                stream.write(text)

    # Each copied database file and abstract must still hash to what sign-off
    # judged, as the source did
    def check_copies(self, reports):
        for destination, source, _, copied in self.parts:
            if not copied or not re.search(r"\.(gds|lef|lib)$", destination):
                continue
            for owner in LEVELS:
                judged = reports[owner]["inputs"].get(source) if reports[owner] else None
                if judged and sha256(f"{self.views}/{destination}") != judged:
                    self.fail(f"{destination}: the copy does not hash to what {signoff_folder(owner)} judged")

    def write_manifest(self):
        rows = [(sha256(f"{self.views}/{destination}"), destination, source, run)
                for destination, source, run, _ in self.parts]
        listed = {row[1] for row in rows}
        found  = {os.path.relpath(os.path.join(folder, name), self.views)
                  for folder, _, names in os.walk(self.views) for name in names}
        strays = sorted(found - listed - {"MANIFEST.txt"})
        if strays:
            self.fail(f"{self.views} holds files that no part names: {' '.join(strays[:5])}")
            return

        file_width   = max(len(row[1]) for row in rows)
        source_width = max(len(row[2]) for row in rows)
        with open(f"{self.views}/MANIFEST.txt", "w") as stream:
            stream.write("# Hand-off views of hull-txbf, written by make views (scripts/views_manifest.py)\n")
            for level in LEVELS:
                stream.write(f"# {level}: {self.verdicts[level]}, database {final(level, '6_final.odb')} "
                             f"{self.digest(final(level, '6_final.odb'))}\n")
            stream.write(f"# {'sha256':<62} {'file':<{file_width}} {'source':<{source_width}} run\n")
            for digest, destination, source, run in rows:
                stream.write(f"{digest} {destination:<{file_width}} {source:<{source_width}} {run}\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--flat-sessions", type=int, required=True)
    parser.add_argument("--check", action="store_true", help="hold the sources only, copy nothing")
    arguments = parser.parse_args()

    if not arguments.check and os.path.exists(f"{arguments.views}/MANIFEST.txt"):
        os.remove(f"{arguments.views}/MANIFEST.txt")

    views = Views(arguments.views, arguments.check)
    reports = {level: views.read_signoff(level) for level in LEVELS}
    for level in LEVELS:
        views.level_views(level, reports)
    views.flat_timing(arguments.flat_sessions)
    views.netlist_runs()

    if not views.errors and not arguments.check:
        views.copy()
        views.check_copies(reports)
        if not views.errors:
            views.write_manifest()

    for error in views.errors:
        print(f"views: {error}")
    if views.errors:
        print(f"views: FAIL, {len(views.errors)} faults; no manifest written, the set is not for hand-off")
        return 1
    if arguments.check:
        print(f"views: sources of {len(views.parts)} parts hold to their runs")
    else:
        print(f"views: {len(views.parts)} parts in {arguments.views}, listed in {arguments.views}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
