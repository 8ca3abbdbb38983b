#!/usr/bin/env python3
"""Settings of the ORFS sessions in a dry run of the project's make (make -n)."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

ASSIGNMENT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)=(.*)$", re.S)
OPTIONS_WITH_VALUE = {"-C", "-f", "-o", "-W", "-I"}
SHELL_WORDS = {"do", "then", "else", "if", "elif", "while", "until", "{", "!"}
CORNER_LISTS = ["SLOW_LIB_FILES", "TYPICAL_LIB_FILES", "FAST_LIB_FILES"]


def commands(line):
    lexer = shlex.shlex(line, posix=True, punctuation_chars=True)
    lexer.whitespace_split = True
    command = []
    for token in lexer:
        if token in (";", "&&", "||", "|", "&", "(", ")"):
            if command:
                yield command
            command = []
        else:
            command.append(token)
    if command:
        yield command


# A session is a make call that names a DESIGN_CONFIG; its settings are its assignments.
def sessions(text):
    found = []
    text = re.sub(r"\\\n\t?", " ", text)
    for line in text.splitlines():
        if "DESIGN_CONFIG=" not in line:
            continue
        for words in commands(line):
            while words and words[0] in SHELL_WORDS:
                words = words[1:]
            if not words or os.path.basename(words[0]) != "make":
                continue
            settings = {}
            targets = []
            option_value = False
            for word in words[1:]:
                match = ASSIGNMENT.match(word)
                if option_value:
                    option_value = False
                elif word in OPTIONS_WITH_VALUE:
                    option_value = True
                elif match:
                    settings[match.group(1)] = match.group(2)
                elif not word.startswith("-"):
                    targets.append(word)
            if "DESIGN_CONFIG" not in settings:
                continue
            level = os.path.basename(os.path.dirname(settings["DESIGN_CONFIG"]))
            found.append({"level": level, "settings": settings, "targets": targets, "words": words})
    return found


def selected(session, conditions):
    for name, pattern in conditions:
        if not fnmatch.fnmatchcase(session["settings"].get(name, ""), pattern):
            return False
    return True


def pairs(values):
    result = []
    for value in values:
        name, separator, rest = value.partition("=")
        if not separator:
            sys.exit(f"check_sessions: '{value}' is not NAME=VALUE")
        result.append((name, rest))
    return result


def label(session):
    settings = session["settings"]
    what = settings.get("RUN_LOG_NAME_STEM") or " ".join(session["targets"])
    return f"{session['level']} {settings.get('FLOW_VARIANT', 'base')} {what}"


# Variables as ORFS builds them from the session's own settings. Values that hold a shell
# variable ($corner) are left out, since they name no file.
def resolved(session, flow_home, names):
    words = [word for word in session["words"][1:] if ASSIGNMENT.match(word) and "$" not in word]
    command = ["make", "-s", "--no-print-directory", "-C", flow_home, "-f", os.path.join(flow_home, "Makefile")]
    command += words + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise RuntimeError(f"ORFS could not resolve {' '.join(names)}: {result.stderr.strip()[-400:]}")
    values = {name: [] for name in names}
    for line in result.stdout.splitlines():
        name, separator, value = line.partition(": ")
        if separator and name in values:
            values[name] = value.split()
    return values


def liberty_faults(values, kit_dir):
    faults = []
    for name in CORNER_LISTS:
        cells = [path for path in values[name] if os.path.basename(path).startswith("asap7sc7p5t_")]
        if not cells:
            faults.append(f"{name} holds no standard-cell Liberty")
        others = [path for path in cells if os.path.dirname(os.path.abspath(path)) != kit_dir]
        if others:
            faults.append(f"{name} reads {len(others)} Liberty files from outside {kit_dir}, such as {others[0]}")
    return faults


# The file must be named, and no other file of its name.
def resolved_faults(values, expected):
    faults = []
    for name, path in expected:
        words = values[name]
        if path not in words:
            faults.append(f"{name} does not name {path}")
        others = [word for word in words if os.path.basename(word) == os.path.basename(path) and word != path]
        if others:
            faults.append(f"{name} names {others[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of make -n")
    parser.add_argument("--where", action="append", default=[], metavar="NAME=GLOB",
                        help="check only the sessions whose setting matches")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that every checked session must carry")
    parser.add_argument("--sessions", type=int, required=True, help="how many sessions the log must hold")
    parser.add_argument("--follows", metavar="NAME=GLOB",
                        help="a session that must come before the first checked one")
    parser.add_argument("--liberty-from", metavar="DIR",
                        help="every corner's standard-cell Liberty, as ORFS resolves it, must lie in DIR")
    parser.add_argument("--resolved", action="append", default=[], metavar="NAME=PATH",
                        help="a file that the variable, as ORFS resolves it, must name")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            found = sessions(handle.read())
    except OSError as error:
        print(f"SESSIONS FAIL: {error}")
        return 1
    conditions = pairs(args.where)
    chosen = [index for index, session in enumerate(found) if selected(session, conditions)]
    print(f"{len(chosen)} of {len(found)} sessions in {args.log} where {' '.join(args.where) or 'any'}")

    failures = 0
    if len(chosen) != args.sessions:
        print(f"SESSIONS FAIL: {args.sessions} sessions expected")
        failures += 1

    # settings of each session
    required = pairs(args.setting)
    expected = pairs(args.resolved)
    kit_dir = os.path.abspath(args.liberty_from) if args.liberty_from else None
    names = sorted({name for name, _ in expected} | (set(CORNER_LISTS) if kit_dir else set()))
    for index in chosen:
        session = found[index]
        faults = []
        for name, value in required:
            have = session["settings"].get(name)
            if have is None:
                faults.append(f"no {name}")
            elif have.split() != value.split():
                faults.append(f"{name} is '{have}'")
        if names:
            try:
                values = resolved(session, args.flow_home, names)
            except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
                faults.append(str(error))
            else:
                faults += liberty_faults(values, kit_dir) if kit_dir else []
                faults += resolved_faults(values, expected)
        print(f"{label(session):50} {'FAIL' if faults else 'PASS'}")
        for fault in faults:
            print(f"    {fault}")
        failures += bool(faults)

    # order of the rules
    if args.follows and chosen:
        name, pattern = pairs([args.follows])[0]
        before = [session for session in found[:chosen[0]] if selected(session, [(name, pattern)])]
        print(f"{len(before)} sessions with {args.follows} before the first one checked "
              f"{'PASS' if before else 'FAIL'}")
        failures += not before

    if failures:
        print(f"SESSIONS FAIL: {failures}")
        return 1
    print("SESSIONS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
