import re
import sys

# a wrapper of the configuration crossing that holds its one-hot wander unit to the shift that it stands for
source, out = sys.argv[1], sys.argv[2]
text = open(source).read()
header = text[text.index("module cfg_cdc"):text.index(");", text.index("module cfg_cdc"))]
parameters = re.findall(r"parameter\s+(\[[^\]]+\]\s+)?(\w+)\s*=\s*([^,\n)]+)", header)
ports = re.findall(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
if not ports or not any(name == "rx_wander_unit" for _, _, name in ports):
    sys.exit(f"no rx_wander_unit port in {source}")

lines = ["module unit_property ("]
lines_parameters = [f"    localparam {width or ''}{name} = {value.strip()};" for width, name, value in parameters]
declarations = []
for direction, width, name in ports:
    if direction == "input":
        declarations.append(f"    input wire {width or ''} {name}")
lines.append(",\n".join(declarations))
lines.append(");")
lines.append("")
lines.extend(lines_parameters)
lines.append("")
for _, width, name in ports:
    if _ == "output":
        lines.append(f"    wire {width or ''} {name};")
lines.append("")
lines.append("    cfg_cdc u_cfg_cdc (")
lines.append(",\n".join(f"        .{name}({name})" for _, _, name in ports))
lines.append("    );")
lines.append("")
lines.append("    always @(*) begin")
lines.append("        assert (rx_wander_unit == (16'd1 << (4'd15 - rx_wander_shift)));")
lines.append("    end")
lines.append("")
lines.append("endmodule")
open(out, "w").write("\n".join(lines) + "\n")
print(f"{len(ports)} ports, {len(parameters)} parameters left at their defaults")
