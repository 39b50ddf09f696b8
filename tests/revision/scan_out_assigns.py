#!/usr/bin/env python3
# The equivalence job takes scan_out off a netlist by its assign lines, as placement writes them.
# After routing each bit is driven by a port buffer instead, so the buffer is given a wire of its
# own and the bit an assign from that wire.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

driven = re.compile(r"\(\s*scan_out\[(\d+)\]\s*\)")
bits = sorted({int(bit) for bit in driven.findall(text)})
if not bits:
    sys.exit(f"no cell pin drives scan_out in {source}")
text = driven.sub(lambda match: f"(scan_out_driver[{match.group(1)}])", text)

declaration = re.compile(r"^(\s*)output\s+\[7:0\]\s+scan_out;\n", flags=re.M)
if not declaration.search(text):
    sys.exit(f"no scan_out declaration in {source}")
text = declaration.sub(lambda match: match.group(0) + f"{match.group(1)}wire [7:0] scan_out_driver;\n", text, count=1)

assigns = "".join(f" assign scan_out[{bit}] = scan_out_driver[{bit}];\n" for bit in bits)
end = text.find("endmodule")
text = text[:end] + assigns + text[end:]
open(target, "w").write(text)
print(f"scan_out: {len(bits)} bits taken from their port buffers")
