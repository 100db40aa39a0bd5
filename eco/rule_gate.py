import re
import sys

# The gate of the base netlist that drives the issue net, which the rule's form replaces by its twin.
ISSUE_NET = r"\u_aligner.issue "


def driver(netlist, net):
    text = open(netlist).read()
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(text):
        for pin, connected in re.findall(r"\.(\w+)\((.*?)\)(?:,|$)", pins, re.S):
            if pin in ("X", "Y") and connected == net:
                return name.lstrip("\\")
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rule_gate.py NETLIST")
    name = driver(sys.argv[1], ISSUE_NET)
    if name is None:
        sys.exit("rule_gate: no gate drives %s in %s" % (ISSUE_NET.strip(), sys.argv[1]))
    print(name)


if __name__ == "__main__":
    main()
