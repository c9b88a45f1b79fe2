import argparse
import re
import struct
import sys

COMMENTS = {".lef": ("# ", ""), ".lib": ("/* ", " */"), ".v": ("// ", "")}

# GDS record types whose data are two sets of six 16-bit date and time fields
DATED_RECORDS = {0x01, 0x05}


def stamp_text(source, target, extension, view, generator, commit):
    with open(source) as channel:
        lines = channel.readlines()
    body = [line for number, line in enumerate(lines) if number >= 3 or "generated-by:" not in line]
    if not body:
        sys.exit("stamp_view: %s is empty" % source)
    start, end = COMMENTS[extension]
    header = [
        "%sreindeer_det %s, written by %s%s\n" % (start, view, generator, end),
        "%sfrom the sources of commit %s%s\n" % (start, commit, end),
    ]
    with open(target, "w") as channel:
        channel.writelines(header + body)


def clear_gds_times(source, target):
    with open(source, "rb") as channel:
        data = bytearray(channel.read())
    position = 0
    cleared = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit("stamp_view: %s ends inside a record header" % source)
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            sys.exit("stamp_view: record of length %d at byte %d of %s" % (length, position, source))
        if record in DATED_RECORDS:
            data[position + 4 : position + length] = bytes(length - 4)
            cleared += 1
        position += length
        if record == 0x04:
            break
    if cleared == 0:
        sys.exit("stamp_view: no library or structure record in %s" % source)
    with open(target, "wb") as channel:
        channel.write(data)


def clear_spef_date(source, target):
    with open(source) as source_channel, open(target, "w") as target_channel:
        replaced = False
        for number, line in enumerate(source_channel):
            if not replaced and number < 10 and line.startswith("*DATE"):
                line = '*DATE ""\n'
                replaced = True
            target_channel.write(line)
    if not replaced:
        sys.exit("stamp_view: no *DATE line in the head of %s" % source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--view", help="what the view holds, for the header of a text view")
    parser.add_argument("--generator", help="script that wrote the view")
    parser.add_argument("--commit", help="last commit of the layout's sources")
    arguments = parser.parse_args()

    extension = re.search(r"\.[a-z]+$", arguments.target)
    extension = extension.group(0) if extension else ""
    if extension in COMMENTS:
        if not (arguments.view and arguments.generator and arguments.commit):
            sys.exit("stamp_view: a text view needs --view, --generator and --commit")
        stamp_text(arguments.source, arguments.target, extension, arguments.view, arguments.generator, arguments.commit)
    elif extension == ".gds":
        clear_gds_times(arguments.source, arguments.target)
    elif extension == ".spef":
        clear_spef_date(arguments.source, arguments.target)
    else:
        sys.exit("stamp_view: no rule for %s" % arguments.target)


if __name__ == "__main__":
    main()
