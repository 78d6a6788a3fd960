#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


class Failure(Exception):
    pass


def read_report(path):
    """{(check, group): slack or None} from a report of flow/handoff/port_slack.tcl."""
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("arrival", "reset"):
            continue
        if len(fields) != 3 or fields[0] not in ("setup", "hold"):
            raise Failure(f"{path}: unread line '{line}'")
        if fields[2] == "none":
            figures[(fields[0], fields[1])] = None
        else:
            try:
                figures[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                raise Failure(f"{path}: unread slack in '{line}'")
    if not figures:
        raise Failure(f"{path} holds no slack")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compares worst slacks of two timing sessions group by group.")
    parser.add_argument("--compare", nargs=5, action="append", default=[], metavar=("LABEL", "CHECK", "GROUPS", "REFERENCE", "CANDIDATE"),
                        help="a row label, setup or hold, comma-separated port groups ('all' for the whole design) and the two reports")
    parser.add_argument("--show", nargs=5, action="append", default=[], metavar=("LABEL", "CHECK", "GROUPS", "REFERENCE", "CANDIDATE"),
                        help="the same, listed but not judged")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--names", default="reference,candidate")
    parser.add_argument("--table", help="also write the table here")
    parser.add_argument("--figures-required", action="store_true", help="a judged group without paths on either side fails")
    arguments = parser.parse_args()

    reference_name, candidate_name = arguments.names.split(",")
    rows = [f"{'case':<18} {'group':<18} {reference_name + ' ps':>14} {candidate_name + ' ps':>14} {'difference':>10}  result"]
    failed = []
    cases = [(case, True) for case in arguments.compare] + [(case, False) for case in arguments.show]
    if not arguments.compare:
        rows.append("FAIL nothing to compare")
        failed.append("no case")
    for (label, check, groups, reference_path, candidate_path), judged in cases:
        try:
            if check not in ("setup", "hold"):
                raise Failure(f"check {check} is neither setup nor hold")
            reference, candidate = read_report(reference_path), read_report(candidate_path)
        except Failure as failure:
            rows.append(f"{label + ' ' + check:<18} FAIL {failure}")
            failed.append(f"{label} {check}")
            continue
        case = f"{label} {check}"
        for group in [group.strip() for group in groups.split(",")]:
            key = (check, group)
            if key not in reference or key not in candidate:
                rows.append(f"{case:<18} {group:<18} FAIL no figure for {check} in {'the reference' if key not in reference else 'the candidate'}")
                failed.append(f"{case} {group}")
                continue
            left, right = reference[key], candidate[key]
            if left is None or right is None:
                result = "pass" if left is None and right is None and not arguments.figures_required else "FAIL"
                rows.append(f"{case:<18} {group:<18} {'none' if left is None else f'{left:.3f}':>14} "
                            f"{'none' if right is None else f'{right:.3f}':>14} {'':>10}  {result if judged else 'not judged'}")
            else:
                difference = right - left
                result = "pass" if abs(difference) <= arguments.tolerance else "FAIL"
                rows.append(f"{case:<18} {group:<18} {left:>14.3f} {right:>14.3f} {difference:>+10.3f}  {result if judged else 'not judged'}")
            if judged and result == "FAIL":
                failed.append(f"{case} {group}")
    rows.append(f"tolerance {arguments.tolerance} ps: "
                + (f"{len(failed)} failed ({', '.join(failed)})" if failed else "every judged figure within it"))
    print("\n".join(rows))
    if arguments.table:
        Path(arguments.table).write_text("\n".join(rows) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
