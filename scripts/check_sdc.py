import argparse
import sys


def read(path):
    setup = []
    slacks = {}
    uncredited = {}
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
            elif words[0] == "uncredited" and len(words) == 5:
                uncredited[tuple(words[1:4])] = float(words[4])
            elif words[0] == "reference" and len(words) == 6:
                references[(words[1], words[2])] = (words[3], float(words[4]), float(words[5]))
            else:
                raise ValueError("unread line in %s: %s" % (path, line.strip()))
    if not slacks:
        raise ValueError("%s holds no slack" % path)
    if set(slacks) != set(uncredited):
        raise ValueError("%s times other path groups without reconvergence credit" % path)
    if not references:
        raise ValueError("%s names no reference register" % path)
    return setup, slacks, uncredited, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("project")
    parser.add_argument("view")
    parser.add_argument("--one-corner", action="store_true",
                        help="allow for another reference register, by its measured arrival and credit")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    try:
        project_setup, project, project_uncredited, project_references = read(arguments.project)
        view_setup, view, view_uncredited, view_references = read(arguments.view)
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

    # reference registers and the shift of their early and late arrivals
    shifts = {}
    for key in sorted(set(project_references) & set(view_references)):
        (project_pin, project_early, project_late), (view_pin, view_early, view_late) = \
            project_references[key], view_references[key]
        shifts[key] = max(abs(view_early - project_early), abs(view_late - project_late))
        if project_pin != view_pin:
            print("check_sdc: %s %s at %s: reference %s with the project's files, %s with the view, %.4f ns apart"
                  % ((arguments.label,) + key + (project_pin, view_pin, shifts[key])))
            if not arguments.one_corner:
                failures.append("clock %s at %s: the view names another reference register" % key)

    # One corner at a time the constraints may choose another reference register than the view. A group's slack may
    # then differ by the two registers' arrivals, and with reconvergence credit also by the change in credit measured
    # on its worst slack.
    rounding = 0.0002 if arguments.one_corner else 0.0001
    worst = worst_allowed = worst_credit = 0.0
    for key in sorted(set(project) & set(view)):
        corner, group = key[1:]
        difference = view[key] - project[key]
        worst = max(worst, abs(difference))
        if not arguments.one_corner:
            if abs(difference) > rounding:
                failures.append("%s %s %s: %.4f with the project's files, %.4f with the view, equal slack required"
                                % (key + (project[key], view[key])))
            continue
        corner_shifts = [shift for (clock, at), shift in shifts.items() if at == corner]
        shift = shifts.get((group, corner), max(corner_shifts, default=0.0))
        uncredited_difference = view_uncredited[key] - project_uncredited[key]
        credit = (view[key] - view_uncredited[key]) - (project[key] - project_uncredited[key])
        allowed = shift + abs(credit)
        worst_allowed = max(worst_allowed, allowed)
        worst_credit = max(worst_credit, abs(credit))
        if abs(uncredited_difference) > shift + rounding:
            failures.append("%s %s %s without reconvergence credit: %.4f with the project's files, %.4f with the view, "
                            "%.4f allowed by the reference arrivals"
                            % (key + (project_uncredited[key], view_uncredited[key], shift)))
        if abs(difference) > allowed + rounding:
            failures.append("%s %s %s: %.4f with the project's files, %.4f with the view, %.4f allowed "
                            "(arrival %.4f, credit %+.4f)"
                            % (key + (project[key], view[key], allowed, shift, credit)))
    for failure in failures:
        print("check_sdc: %s %s" % (arguments.label, failure))
    verdict = "FAIL" if failures else "pass"
    if arguments.one_corner:
        allowance = "largest allowed %.4f, largest credit change %.4f" % (worst_allowed, worst_credit)
    else:
        allowance = "limit 0"
    print(
        "check_sdc: %s %s, %d group slacks, largest difference %.4f ns (%s), check_setup %d lines, %s"
        % (arguments.label, verdict, len(project), worst, allowance, len(view_setup),
           "equal" if project_setup == view_setup else "different")
    )
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
