#!/usr/bin/env python3
"""Hand-off SDC of one mode, with its port budgets counted from a named register, and its check."""
import argparse
import re
import sys

GROUPS = ("req", "vrd", "lin", "rsp", "axi", "scan")
CHECKS = ("setup", "hold")
MEAN_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")


def fail(text):
    print(f"handoff_sdc: FAIL {text}")
    sys.exit(1)


def read_report(path):
    """Corner, slack by (group, check), mean by clock and arrivals by clock of one timing session."""
    report = {"corner": None, "slack": {}, "mean": {}, "arrival": {}, "reference": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "corner" and len(words) == 2:
                report["corner"] = words[1]
            elif words[0] == "sdc" and len(words) == 2:
                report["sdc"] = words[1]
            elif words[0] == "slack" and len(words) == 4 and words[1] in GROUPS and words[2] in CHECKS:
                report["slack"][(words[1], words[2])] = None if words[3] == "none" else float(words[3])
            elif words[0] == "mean" and len(words) == 3:
                report["mean"][words[1]] = float(words[2])
            elif words[0] == "reference" and len(words) == 4:
                report["reference"][words[1]] = (words[2], words[3])
            elif words[0] == "arrival" and len(words) == 4:
                report["arrival"].setdefault(words[1], {})[words[2]] = float(words[3])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if report["corner"] is None:
        fail(f"{path}: no corner line")
    missing = [f"{group} {check}" for group in GROUPS for check in CHECKS if (group, check) not in report["slack"]]
    if missing:
        fail(f"{path}: no slack for {', '.join(missing)}")
    return report


def write(arguments):
    report = read_report(arguments.arrivals)
    text = open(arguments.sdc).read().splitlines()
    variables = {}
    for line in text:
        found = MEAN_CALL.match(line)
        if found:
            variables[found.group(1)] = found.group(2)
    if not variables:
        fail(f"{arguments.sdc}: no port budget counts from a mean clock arrival")
    for variable, clock in variables.items():
        if report["reference"].get(variable, (None,))[0] != clock:
            fail(f"{arguments.arrivals}: no reference register of {clock} for ${variable}")
        pins = report["arrival"].get(clock, {})
        # The sink set here must be the sign-off SDC's, so its mean must come out the same.
        if not pins or clock not in report["mean"]:
            fail(f"{arguments.arrivals}: no arrivals of {clock}")
        mean = sum(pins.values()) / len(pins)
        if abs(mean - report["mean"][clock]) > 0.01:
            fail(f"{clock}: mean of {len(pins)} registers {mean:.3f} ps, the constraints' own mean "
                 f"{report['mean'][clock]:.3f} ps")
        if report["reference"][variable][1] not in pins:
            fail(f"{clock}: reference {report['reference'][variable][1]} is not one of its registers")

    corner = report["corner"].upper()
    output = [
        f"# Hand-off constraints of the {arguments.mode} mode at {corner}, written by scripts/handoff_sdc.py from the",
        "# sign-off SDC (make views). The port budgets count from one register of each clock, named below, in place",
        "# of the mean clock arrival that sign-off measures, so that this file reads in any timer with no other file.",
        "# The register nearest the mean is not the same one at SS and at FF, so each corner has its own file.",
        "",
    ]
    for line in text:
        if HELPER_SOURCE.match(line):
            continue
        found = MEAN_CALL.match(line)
        if found:
            variable, clock = found.groups()
            pin = report["reference"][variable][1]
            pins = report["arrival"][clock]
            output.append(f"# The budgets of {clock} count from {pin},")
            output.append(f"# the register whose clock arrival at {corner} is nearest the mean of the {len(pins)} {clock} registers")
            output.append(f"# ({report['mean'][clock]:.2f} ps; this one {pins[pin]:.2f} ps, midway between early and late), measured on")
            output.append(f"# {arguments.layout} with its extracted SPEF.")
            continue
        for variable, clock in variables.items():
            line = line.replace("{*}$" + variable,
                                f"-clock {clock} -reference_pin [get_pins {{{report['reference'][variable][1]}}}]")
        output.append(line)

    leftover = [line for line in output if not line.lstrip().startswith("#")
                and re.search(r"\bsource\b|at_mean_arrival|mean_clock_arrival|\{\*\}", line)]
    if leftover:
        fail(f"the hand-off SDC still needs the sign-off helper: {leftover[0].strip()}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    for variable, clock in variables.items():
        print(f"handoff_sdc: {arguments.mode} {corner} {clock} from {report['reference'][variable][1]}")


def compare(arguments):
    status = 0
    for line in open(arguments.sdc):
        if re.match(r"^\s*source\b", line):
            print(f"FAIL  {arguments.sdc} sources a file: {line.strip()}")
            status = 1
    if len(arguments.reference) != len(arguments.handoff):
        fail("give one hand-off report for each reference report")
    for reference_path, handoff_path in zip(arguments.reference, arguments.handoff):
        reference = read_report(reference_path)
        handoff = read_report(handoff_path)
        if reference["corner"] != handoff["corner"]:
            fail(f"{reference_path} is at {reference['corner']}, {handoff_path} at {handoff['corner']}")
        for group in GROUPS:
            for check in CHECKS:
                expected = reference["slack"][(group, check)]
                found = handoff["slack"][(group, check)]
                label = f"{arguments.mode} {reference['corner'].upper()} {group} {check}"
                if expected is None and found is None:
                    print(f"PASS  {label}: no path in either")
                elif expected is None or found is None:
                    print(f"FAIL  {label}: sign-off SDC {expected}, hand-off SDC {found}")
                    status = 1
                else:
                    difference = found - expected
                    verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
                    status |= verdict == "FAIL"
                    print(f"{verdict}  {label}: sign-off SDC {expected:.2f} ps, hand-off SDC {found:.2f} ps "
                          f"({difference:+.2f})")
    corners = " ".join(sorted({read_report(path)["corner"].upper() for path in arguments.reference}))
    print(f"handoff_sdc: {arguments.mode} {corners} {'FAIL' if status else 'PASS'}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--sdc", required=True, help="the sign-off SDC, with its repository sources in place")
    writer.add_argument("--arrivals", required=True, help="timing report of the sign-off SDC at the corner")
    writer.add_argument("--mode", required=True)
    writer.add_argument("--layout", required=True, help="the layout's name in the file's comments")
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("compare")
    checker.add_argument("--sdc", required=True, help="the hand-off SDC")
    checker.add_argument("--reference", nargs="+", required=True, help="reports with the sign-off SDC")
    checker.add_argument("--handoff", nargs="+", required=True, help="reports with the hand-off SDC, same corners")
    checker.add_argument("--mode", required=True)
    checker.add_argument("--tolerance", type=float, default=0.5, help="ps")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
