import argparse
import sys


def read(path):
    setup = []
    slacks = {}
    references = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "check_setup":
                setup.append(line.rstrip())
            elif words[0] == "slack" and len(words) == 5:
                slacks[tuple(words[1:4])] = float(words[4])
            elif words[0] == "reference" and len(words) == 5:
                references[(words[1], words[2])] = (words[3], float(words[4]))
            else:
                raise ValueError("unread line in %s: %s" % (path, line.strip()))
    if not slacks:
        raise ValueError("%s holds no slack" % path)
    if not references:
        raise ValueError("%s names no reference register" % path)
    return setup, slacks, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("project")
    parser.add_argument("view")
    parser.add_argument("--limit", type=float, default=0.0, help="largest slack difference allowed, in ns")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    try:
        project_setup, project, project_references = read(arguments.project)
        view_setup, view, view_references = read(arguments.view)
    except (OSError, ValueError) as error:
        print("check_sdc: %s FAIL, %s" % (arguments.label, error))
        return 1

    failures = []
    if project_setup != view_setup:
        failures.append("check_setup differs: %d lines with the project's files, %d with the view" % (len(project_setup), len(view_setup)))
    for key in sorted(set(project) ^ set(view)):
        failures.append("path group %s %s %s is timed with only one of the two" % key)
    for key in sorted(set(project_references) ^ set(view_references)):
        failures.append("clock %s at %s has a reference register in only one of the two" % key)

    # One corner at a time the project's constraints may choose another reference register than the view, which
    # was written with both corners loaded. A port path then moves by the difference of the two registers'
    # mean arrivals, which are measured here, and by the rest of their clock paths' timing against the capturing
    # register, which --limit bounds.
    shifts = {}
    for key in sorted(set(project_references) & set(view_references)):
        (project_pin, project_arrival), (view_pin, view_arrival) = project_references[key], view_references[key]
        shifts[key] = abs(view_arrival - project_arrival)
        if project_pin != view_pin:
            print("check_sdc: %s %s at %s: reference %s with the project's files, %s with the view, %.4f ns apart"
                  % ((arguments.label,) + key + (project_pin, view_pin, shifts[key])))
    worst = 0.0
    for key in sorted(set(project) & set(view)):
        side, corner, group = key
        allowed = arguments.limit + shifts.get((group, corner), 0.0)
        difference = view[key] - project[key]
        worst = max(worst, abs(difference))
        if abs(difference) > allowed + 1e-4:
            failures.append("%s %s %s: %.4f with the project's files, %.4f with the view, %.4f allowed"
                            % (key + (project[key], view[key], allowed)))
    for failure in failures:
        print("check_sdc: %s %s" % (arguments.label, failure))
    verdict = "FAIL" if failures else "pass"
    print(
        "check_sdc: %s %s, %d group slacks, largest difference %.4f ns (limit %.4f), check_setup %d lines, %s"
        % (arguments.label, verdict, len(project), worst, arguments.limit, len(view_setup),
           "equal" if project_setup == view_setup else "different")
    )
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
