"""Write a copy of a DEF that keeps only the macros and the ECO's spare and revision cells, for a picture."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
kept_prefixes = ("eco1_spare_", "eco1_revision_")
out = open(target, "w")
section = None
component_lines = []
for line in open(source):
    if section is None and re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) ", line):
        section = line.split()[0]
        component_lines = []
        continue
    if section is not None:
        if line.startswith(f"END {section}"):
            if section == "COMPONENTS":
                out.write(f"COMPONENTS {len(component_lines)} ;\n")
                out.writelines(component_lines)
                out.write("END COMPONENTS\n")
            section = None
            continue
        if section == "COMPONENTS":
            if line.lstrip().startswith("-"):
                name, master = line.split()[1:3]
                keep = name.startswith(kept_prefixes) or master.startswith("RM_IHPSG13")
                current = keep
                if keep:
                    component_lines.append(line)
            elif component_lines and current:
                component_lines[-1] += line
        continue
    out.write(line)
out.close()
