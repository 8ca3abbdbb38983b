#!/usr/bin/env python3
"""Files that a [[macro]] of a sign-off configuration names, with its [vars] filled in."""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration (.toml)")
    parser.add_argument("macro", help="name of the [[macro]]")
    parser.add_argument("--expect", action="append", default=[], metavar="FIELD=PATH",
                        help="lef, gds, or lib.CORNER, and the file it must name")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"MACRO PATHS FAIL: {error}")
        return 1
    variables = config.get("vars", {})
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == args.macro]
    if len(macros) != 1:
        print(f"MACRO PATHS FAIL: {len(macros)} [[macro]] entries named {args.macro} in {args.config}")
        return 1
    macro = macros[0]

    failures = 0
    for expectation in args.expect:
        field, _, path = expectation.partition("=")
        value = macro
        for key in field.split("."):
            value = value.get(key) if isinstance(value, dict) else None
        if isinstance(value, str):
            value = re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))), value)
        passed = value == path
        failures += not passed
        print(f"{args.macro} {field:12} {value}   {'PASS' if passed else 'FAIL'}")
        if not passed:
            print(f"    expected {path}")

    if not args.expect:
        print("MACRO PATHS FAIL: nothing to check")
        return 1
    if failures:
        print(f"MACRO PATHS FAIL: {failures}")
        return 1
    print("MACRO PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
