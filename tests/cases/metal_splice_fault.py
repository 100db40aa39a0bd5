import sys

# A copy of an edited DEF in which one wire of the first held net is moved by one grid step.
arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
touched = {line.strip() for line in open(arguments["nets"]) if line.strip()}
lines = open(arguments["edit"]).read().split("\n")
in_nets = False
current = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["NETS"]:
        in_nets = True
        continue
    if not in_nets:
        continue
    if line.lstrip().startswith("- "):
        current = words[1]
    if current and current not in touched and words[:1] == ["NEW"] and "(" in words:
        index = words.index("(")
        words[index + 1] = str(int(words[index + 1]) + 5)
        lines[number] = line[:len(line) - len(line.lstrip())] + " ".join(words)
        print(current)
        break
else:
    sys.exit("metal_splice_fault: no held net with a wire")
open(arguments["out"], "w").write("\n".join(lines))
