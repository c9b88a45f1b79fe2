import argparse
import sys


def read(path):
    setup = []
    slacks = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "check_setup":
                setup.append(line.rstrip())
            elif words[0] == "slack" and len(words) == 5:
                slacks[tuple(words[1:4])] = float(words[4])
            else:
                raise ValueError("unread line in %s: %s" % (path, line.strip()))
    if not slacks:
        raise ValueError("%s holds no slack" % path)
    return setup, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("project")
    parser.add_argument("view")
    parser.add_argument("--limit", type=float, default=0.0, help="largest slack difference allowed, in ns")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    try:
        project_setup, project = read(arguments.project)
        view_setup, view = read(arguments.view)
    except (OSError, ValueError) as error:
        print("check_sdc: %s FAIL, %s" % (arguments.label, error))
        return 1

    failures = []
    if project_setup != view_setup:
        failures.append("check_setup differs: %d lines with the project's files, %d with the view" % (len(project_setup), len(view_setup)))
    for key in sorted(set(project) ^ set(view)):
        failures.append("path group %s %s %s is timed with only one of the two" % key)
    worst = 0.0
    for key in sorted(set(project) & set(view)):
        difference = view[key] - project[key]
        worst = max(worst, abs(difference))
        if abs(difference) > arguments.limit + 1e-9:
            failures.append("%s %s %s: %.4f with the project's files, %.4f with the view" % (key + (project[key], view[key])))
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
