"""Keeps or clears a level's flow results stage by stage, by the content of their inputs.

The flow's own rules compare dates, so a checkout laid anew would build every stage again,
and an edited hook script would leave stale results in place. Each stage's digest takes in
the one before it and the files that the stage reads (the first stage also the kit, the flow
installation, tool versions, settings and, for the top, the slice's digest). Results of the
stages whose digest matches the one they were built from keep their content and get their
dates renewed in their own order, so that the flow takes them as current; the results of the
first stage that differs and of every later stage are removed.
"""

import argparse
import fnmatch
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

STAGES = ["synth", "floorplan", "place", "cts", "route", "eco", "vt", "final", "views"]

# files each stage reads, beyond those of the stages before it
STAGE_INPUTS = {
    "synth": ["constraints/{level}.sdc", "flow/{level}/config.mk", "flow/common/design_files.py"],
    "floorplan": ["flow/{level}/setup.tcl", "flow/{level}/floorplan.tcl", "flow/{level}/pdn.tcl",
                  "flow/common/procs.tcl", "flow/common/scan.tcl", "flow/common/scan_enable.tcl"],
    "place": ["flow/{level}/place_pre.tcl", "flow/{level}/place.tcl", "flow/common/repair.tcl"],
    "cts": ["flow/{level}/clock_pre.tcl", "flow/{level}/clock.tcl", "flow/common/eco_procs.tcl",
            "flow/common/clock_procs.tcl"],
    "route": ["flow/common/route_pre.tcl"],
    "eco": ["flow/common/eco.tcl", "flow/common/eco_procs.tcl", "flow/common/eco_route.tcl"],
    "vt": ["flow/common/vt_swap.tcl", "flow/common/vt_procs.tcl"],
    "final": ["flow/{level}/final_pre.tcl", "flow/common/report.tcl"],
    "views": ["flow/common/views.tcl"],
}
# files that one level's stage reads beyond the common ones
LEVEL_STAGE_INPUTS = {
    "korora_exc": {"route": ["flow/korora_exc/route_pre.tcl"]},
}
FLOW_INPUTS = ["Makefile", "scripts", "platforms/asap7"]

# the stage that wrote a file, by its name; names that match none go with the first stage
STAGE_FILES = {
    "floorplan": ["2_*"],
    "place": ["3_*", "report_place.log"],
    "cts": ["4_*", "cts_*", "report_cts.log"],
    "route": ["5_1_*", "5_2_*", "5_3_*", "5_route*", "route.guide", "grt_*", "drt_*"],
    "eco": ["5_eco*"],
    "vt": ["5_vt*"],
    "final": ["6_*", "final_*"],
    "views": ["views_*"],
}
RESULT_FOLDERS = ["results", "logs", "reports", "objects", "views"]
STATE_FILE = "stages.json"
# The ECO rewrites the routed database in place; the route's fill stage keeps a copy of it.
# The threshold-voltage swap rewrites it after the ECO, which keeps a copy of its own result.
ROUTED_COPY = ("5_3_fillcell.odb", "5_route.odb")
ECO_COPY = ("5_eco_result.odb", "5_route.odb")


def files_under(path):
    if os.path.isfile(path):
        return [path]
    if not os.path.isdir(path):
        return []
    found = []
    for root, folders, files in os.walk(path):
        folders[:] = sorted(folder for folder in folders if folder != "__pycache__")
        found.extend(os.path.join(root, name) for name in sorted(files) if not name.endswith(".pyc"))
    return found


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"stage_reuse: {' '.join(command)} failed: {error}")
    if result.returncode != 0:
        sys.exit(f"stage_reuse: {' '.join(command)} exited with {result.returncode}")
    return result.stdout.strip()


def add_files(sha, base, paths):
    for path in paths:
        sha.update(path.encode() + b"\0")
        for name in files_under(os.path.join(base, path)):
            sha.update(os.path.relpath(name, base).encode() + b"\0")
            with open(name, "rb") as handle:
                sha.update(hashlib.sha256(handle.read()).digest())


# A level's synthesis reads the RTL files that its design file lists, so a change to another
# level's own RTL, or to the bench's part of the design file, keeps its results.
DESIGN_KEYS = ("top", "files", "inc", "defines")


def add_design(sha, project, level):
    path = os.path.join(project, "designs", f"{level}.json")
    if not os.path.isfile(path):
        sha.update(b"no design file\0")
        return
    with open(path) as handle:
        design = json.load(handle)
    sha.update(json.dumps({key: design.get(key) for key in DESIGN_KEYS}, sort_keys=True).encode() + b"\0")
    add_files(sha, project, list(design.get("files", [])) + list(design.get("inc") or []))


def stage_digests(level, project, flow_home, settings, upstream):
    digests = {}
    previous = b""
    for stage in STAGES:
        sha = hashlib.sha256(previous)
        inputs = STAGE_INPUTS[stage] + LEVEL_STAGE_INPUTS.get(level, {}).get(stage, [])
        add_files(sha, project, [path.format(level=level) for path in inputs])
        if stage == "synth":
            add_design(sha, project, level)
            add_files(sha, flow_home, FLOW_INPUTS)
            for command in (["openroad", "-version"], ["yosys", "-V"]):
                sha.update(tool_version(command).encode() + b"\0")
            for setting in settings:
                sha.update(setting.encode() + b"\0")
            if upstream:
                upstream_state = os.path.join(upstream, STATE_FILE)
                if not os.path.isfile(upstream_state):
                    sys.exit(f"stage_reuse: {upstream_state} is missing; the upstream level is not built")
                with open(upstream_state, "rb") as handle:
                    sha.update(handle.read())
        digests[stage] = sha.hexdigest()
        previous = sha.digest()
    return digests


def stage_of(name):
    base = os.path.basename(name)
    if "/views/" in name:
        return "views"
    for stage, patterns in STAGE_FILES.items():
        if any(fnmatch.fnmatch(base, pattern) for pattern in patterns):
            return stage
    return "synth"


def result_files(work):
    found = []
    for folder in RESULT_FOLDERS:
        found.extend(files_under(os.path.join(work, folder)))
    return found


def renew(names):
    entries = []
    for name in names:
        # a session of the same level beside this one may have just removed it
        try:
            entries.append((os.stat(name).st_mtime_ns, name))
        except FileNotFoundError:
            pass
    entries.sort()
    now = time.time_ns()
    # one microsecond apart, the newest at the present, in the order they were made
    for index, (_, name) in enumerate(entries):
        stamp = now - (len(entries) - index) * 1000
        try:
            os.utime(name, ns=(stamp, stamp))
        except FileNotFoundError:
            pass
    return len(entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["korora_slice", "korora_exc"])
    parser.add_argument("work", help="the level's work folder")
    parser.add_argument("--project", default=".")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--upstream", help="work folder of a level whose results this one reads")
    parser.add_argument("--setting", action="append", default=[], help="a flow setting that shapes the results")
    arguments = parser.parse_args()

    current = stage_digests(arguments.level, arguments.project, arguments.flow_home, arguments.setting,
                            arguments.upstream)
    state_path = os.path.join(arguments.work, STATE_FILE)
    stored = {}
    if os.path.isfile(state_path):
        with open(state_path) as handle:
            stored = json.load(handle)
    first_changed = next((stage for stage in STAGES if stored.get(stage) != current[stage]), None)

    removed = []
    if first_changed is not None:
        stale = set(STAGES[STAGES.index(first_changed):])
        if first_changed == "eco":
            # back to the database as routed, before any ECO round
            results = [name for name in result_files(arguments.work) if name.endswith("/" + ROUTED_COPY[0])]
            if results:
                shutil.copy2(results[0], os.path.join(os.path.dirname(results[0]), ROUTED_COPY[1]))
            else:
                stale.add("route")
        elif first_changed == "vt":
            # back to the ECO's result, where the swap has run on it; without the copy the swap
            # has not written the routed database since the ECO
            results = [name for name in result_files(arguments.work) if name.endswith("/" + ECO_COPY[0])]
            if results:
                shutil.copy2(results[0], os.path.join(os.path.dirname(results[0]), ECO_COPY[1]))
        for name in result_files(arguments.work):
            if stage_of(name) in stale:
                os.remove(name)
                removed.append(name)
        os.makedirs(arguments.work, exist_ok=True)
        with open(state_path, "w") as handle:
            json.dump(current, handle, indent=1)
    count = renew(result_files(arguments.work))
    if first_changed is None:
        print(f"stage_reuse: {arguments.work} kept, inputs unchanged ({count} files renewed)")
    else:
        reason = "no record" if not stored else "inputs changed"
        print(f"stage_reuse: {arguments.work} from stage {first_changed} on ({reason}; {len(removed)} files removed, "
              f"{count} kept and renewed)")


if __name__ == "__main__":
    main()
