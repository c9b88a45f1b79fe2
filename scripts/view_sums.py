import argparse
import hashlib
import os
import sys


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("sums")
    parser.add_argument("paths", nargs="+", help="files to sum, or the folder of the built views to check")
    arguments = parser.parse_args()

    if arguments.action == "write":
        with open(arguments.sums, "w") as channel:
            for path in arguments.paths:
                channel.write("%s  %s\n" % (digest(path), os.path.basename(path)))
        return 0

    folder = arguments.paths[0]
    failed = 0
    try:
        with open(arguments.sums) as channel:
            entries = [line.split() for line in channel if line.strip()]
    except OSError as error:
        print("view_sums: FAIL, %s" % error)
        return 1
    if not entries:
        print("view_sums: FAIL, %s lists no file" % arguments.sums)
        return 1
    for entry in entries:
        if len(entry) != 2:
            print("view_sums: FAIL, unread line %s" % " ".join(entry))
            failed += 1
            continue
        expected, name = entry
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            print("view_sums: %s missing" % path)
            failed += 1
        elif digest(path) != expected:
            print("view_sums: %s differs from %s" % (path, arguments.sums))
            failed += 1
        else:
            print("view_sums: %s matches" % path)
    if failed:
        print("view_sums: FAIL, %d of %d files" % (failed, len(entries)))
        return 1
    print("view_sums: pass, %d files" % len(entries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
