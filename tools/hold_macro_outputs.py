# Held SRAM outputs for the equivalence of releases

import re
import sys

MACRO = re.compile(r"  (RM_IHPSG13_2P_512x(?:32|16)_c2_bm_bist) (\\\S+ )\s*\((.*?)\n  \);", re.S)


def pin(body, name):
    return re.search(r"\." + name + r"\((.*?)\)(?:,|\n|$)", body, re.S)


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in expression[1:-1].split(",")]
    return [expression]


def main(source, target):
    text = open(source).read()
    wires = []
    cells = []

    # Put a register behind every output bit of both ports
    # The equivalence tool lets a black box's outputs change in any frame. The macros change them only at a
    # clock edge with MEN and REN high, so each bit takes the box's value then and holds it otherwise.
    def hold(match):
        kind, instance, body = match.groups()
        name = instance[1:].strip()
        for port in "AB":
            stem = f"{name}.{port.lower()}"
            clock = pin(body, port + "_CLK").group(1).strip()
            enable = pin(body, port + "_MEN").group(1).strip()
            read_enable = pin(body, port + "_REN").group(1).strip()
            read = f"\\{stem}_read "
            wires.append(read)
            cells.append(f"  sg13g2_and2_1 \\{stem}_read_and  (\n    .A({enable}),\n    .B({read_enable}),\n"
                         f"    .X({read})\n  );")
            output = pin(body, port + "_DOUT")
            nets = bits(output.group(1))
            raw = []
            for index, net in enumerate(nets):
                bit = len(nets) - 1 - index
                box = f"\\{stem}_box[{bit}] "
                following = f"\\{stem}_next[{bit}] "
                wires.extend([box, following])
                cells.append(f"  sg13g2_mux2_1 \\{stem}_select[{bit}]  (\n    .A0({net}),\n    .A1({box}),\n"
                             f"    .S({read}),\n    .X({following})\n  );")
                cells.append(f"  sg13g2_dfrbpq_1 \\{stem}_held[{bit}]$_DFF_P_  (\n    .CLK({clock}),\n"
                             f"    .D({following}),\n    .RESET_B(1'h1),\n    .Q({net})\n  );")
                raw.append(box)
            body = body[:output.start(1)] + "{ " + ", ".join(raw) + " }" + body[output.end(1):]
        return f"  {kind} {instance} ({body}\n  );"

    text, macros = MACRO.subn(hold, text)
    if macros == 0:
        sys.exit(f"hold: no macro found in {source}")

    # Declare the new nets and add the cells
    head, tail = text.rsplit("endmodule", 1)
    header = re.search(r"module match_finder\(.*?\);\n", head, re.S)
    head = head[:header.end()] + "".join(f"  wire {wire};\n" for wire in wires) + head[header.end():]
    open(target, "w").write(head + "\n".join(cells) + "\nendmodule" + tail)
    held = sum(1 for cell in cells if cell.startswith("  sg13g2_dfrbpq_1"))
    print(f"hold: {macros} macros, {held} output bits held")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
