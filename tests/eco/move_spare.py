import re
import sys

source, target, net, shift = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

with open(source) as channel:
    text = channel.read()

nets = text[text.index("\nNETS "):]
match = re.search(r"^\s*- %s\s(.*?);" % re.escape(net), nets, re.M | re.S)
if not match:
    sys.exit("move_spare: no net %s in %s" % (net, source))
spares = re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", match.group(1))
if len(spares) != 1:
    sys.exit("move_spare: net %s joins spares %s, expected one" % (net, spares))
spare = spares[0]

placed = re.compile(r"^(\s*- %s \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))" % re.escape(spare), re.M)
text, count = placed.subn(lambda found: "%s%d %s%s" % (found.group(1), int(found.group(2)) + shift,
                                                       found.group(3), found.group(4)), text)
if count != 1:
    sys.exit("move_spare: %s placed %d times in %s" % (spare, count, source))

with open(target, "w") as channel:
    channel.write(text)
print("move_spare: %s moved by %d database units in %s" % (spare, shift, target))
