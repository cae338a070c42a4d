# ----------------------------------------------------------------------------
# read_registers.py : distance of each macro's read registers
# ----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys

# Cells between a macro output and its register: the read enable's gate and
# repair buffers
MAX_DEPTH = 3


def read_def(path):
    with open(path) as source:
        text = source.read()
    components = {}
    for match in re.finditer(r"\n\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        components[match[1]] = (match[2], int(match[3]) / 1000, int(match[4]) / 1000)
    if "\nNETS " not in text or not components:
        sys.exit(f"FAIL: {path} has no placed components or no NETS section")
    nets = {}
    for block in text[text.index("\nNETS "):text.index("END NETS")].split("\n    - ")[1:]:
        head = re.split(r"\+ (?:ROUTED|USE)", block)[0]
        nets[block.split()[0]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="distance of the registers behind each macro's read data")
    parser.add_argument("def_file", help="placed or routed DEF")
    arguments = parser.parse_args()
    components, nets = read_def(arguments.def_file)

    driven = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if pin in ("Y", "Q", "QN"):
                driven[instance] = name

    distances = {}
    for name, pins in nets.items():
        outputs = [instance for instance, pin in pins
                   if instance in components and components[instance][0].startswith("fake") and pin.startswith("rd_out")]
        if not outputs:
            continue
        macro = outputs[0]
        _, macro_x, _ = components[macro]
        frontier = [name]
        for _ in range(MAX_DEPTH):
            following = []
            for net in frontier:
                for instance, pin in nets[net]:
                    if instance == macro or instance not in components:
                        continue
                    master = components[instance][0]
                    if re.match(r"(SDF|DFF)", master):
                        if pin == "D":
                            distances.setdefault(macro, []).append(abs(components[instance][1] - macro_x))
                    elif instance in driven:
                        following.append(driven[instance])
            frontier = following

    if not distances:
        sys.exit(f"FAIL: no register found behind a macro output in {arguments.def_file}")
    print("macro                          registers  x from macro origin (um): median  max")
    for macro, values in sorted(distances.items()):
        print(f"{macro:<30} {len(values):>9}  {statistics.median(values):>27.1f} {max(values):>5.1f}")


if __name__ == "__main__":
    main()
