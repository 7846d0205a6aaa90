import os
import sys

# every capacitance of a SPEF file, ground and coupling, times one factor
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])


def scaled(text):
    return f"{float(text) * factor:.6g}"


partial = target + ".partial"
in_caps = False
nets = 0
with open(source) as spef_in, open(partial, "w") as spef_out:
    for line in spef_in:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = scaled(fields[2])
            line = " ".join(fields) + "\n"
            nets += 1
        elif line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*"):
            in_caps = False
        elif in_caps and line.strip():
            fields = line.split()
            fields[-1] = scaled(fields[-1])
            line = " ".join(fields) + "\n"
        spef_out.write(line)
os.replace(partial, target)
print(f"scale_spef: {nets} nets times {factor}, {target}")
