import re
import sys

source, target = sys.argv[1], sys.argv[2]
differing = sys.argv[3:]
text = open(source).read()

# flip-flops of each copy, by the signal on their Q pin
flops = {}
for match in re.finditer(r"^  cell \$(\w+) \S+\n(.*?)^  end$", text, re.S | re.M):
    kind, body = match.group(1), match.group(2)
    if kind not in ("dff", "sdff", "dffe", "sdffe", "sdffce", "adff", "adffe", "aldff", "dffsr"):
        continue
    width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
    q = re.search(r"connect \\Q (.+)", body).group(1).strip()
    flops[q] = (width, match.start(), match.end())

gold = {q: v for q, v in flops.items() if q.startswith("\\u_gold.")}
gate = {q: v for q, v in flops.items() if q.startswith("\\u_gate.")}
pairs = []
for q, (width, _, _) in sorted(gold.items()):
    twin = "\\u_gate." + q[len("\\u_gold."):]
    # a register that only the gold copy's invariants read has no twin
    if twin not in gate and any(q.startswith("\\u_gold." + name) for name in differing):
        continue
    if twin not in gate or gate[twin][0] != width:
        sys.exit(f"no flip-flop of the same width in the other copy for {q}")
    pairs.append((q, twin, width))
if len(pairs) != len(gate):
    sys.exit("the copies differ in their flip-flops")

# Each flip-flop of a pair drives its old signal through a mux that shows one shared free value in the
# first cycle. The flip-flops themselves start at zero, so that both copies start from one state
# structurally and register correspondence can see it.
raw = {}
wires = []
cells = []
for index, (q, twin, width) in enumerate(pairs):
    start = f"$start_value_{index}"
    wires.append(f"  wire width {width} {start}\n")
    cells.append(f"  cell $anyseq $start_anyseq_{index}\n    parameter \\WIDTH {width}\n    connect \\Y {start}\n  end\n")
    for side, signal in (("gold", q), ("gate", twin)):
        name = f"$start_raw_{side}_{index}"
        raw[signal] = name
        wires.append(f"  attribute \\init {width}'{'0' * width}\n  wire width {width} {name}\n")
        cells.append(f"""  cell $mux $start_mux_{side}_{index}
    parameter \\WIDTH {width}
    connect \\A {name}
    connect \\B {start}
    connect \\S \\first_cycle
    connect \\Y {signal}
  end
""")

edited = []
last = 0
for signal, (width, begin, end) in sorted(((s, v) for s, v in flops.items() if s in raw), key=lambda item: item[1][1]):
    cell = text[begin:end].replace(f"connect \\Q {signal}\n", f"connect \\Q {raw[signal]}\n")
    edited.append(text[last:begin] + cell)
    last = end
text = "".join(edited) + text[last:]

# every other pair must stay equal, which the proof checks as an assertion
for index, (q, twin, width) in enumerate(pairs):
    if any(q.startswith("\\u_gold." + name) for name in differing):
        continue
    wires.append(f"  wire $pair_equal_{index}\n")
    cells.append(f"""  cell $eq $pair_eq_{index}
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH {width}
    parameter \\B_WIDTH {width}
    parameter \\Y_WIDTH 1
    connect \\A {q}
    connect \\B {twin}
    connect \\Y $pair_equal_{index}
  end
  cell $assert \\pair_equal_{index}
    connect \\A $pair_equal_{index}
    connect \\EN 1'1
  end
""")

# Twin arithmetic cells get their function as an assumption: equal operands give an equal result.
# This holds for any two cells of the same source line and parameters, and spares the solver from
# proving two copies of one multiplier or adder equal in the induction step.
blocks = {}
for match in re.finditer(r"^  attribute \\src (\S+)\n  cell \$(mul|add|sub|shl|shr|sshr) (\S+)\n(.*?)^  end$", text, re.S | re.M):
    blocks[match.group(3)] = (match.group(1), match.group(2), match.group(4))
lemmas = 0
for name, (source_line, kind, body) in sorted(blocks.items()):
    if not name.startswith("$flatten\\u_gold."):
        continue
    twin = name.replace("$flatten\\u_gold.", "$flatten\\u_gate.", 1)
    if twin not in blocks:
        continue
    expected = body.replace("\\u_gold.", "\\u_gate.")
    if blocks[twin][1] != kind or blocks[twin][2] != expected or blocks[twin][0] != source_line.replace("gold/", "gate/"):
        continue
    ports = dict(re.findall(r"connect \\(A|B|Y) (.+)", body))
    widths = dict(re.findall(r"parameter \\(A|B|Y)_WIDTH (\d+)", body))
    if set(ports) != {"A", "B", "Y"}:
        continue
    index = lemmas
    lemmas += 1
    twin_ports = dict(re.findall(r"connect \\(A|B|Y) (.+)", expected))
    for port in "ABY":
        wires.append(f"  wire $cell_same_{port}_{index}\n")
        cells.append(f"""  cell $eq $cell_eq_{port}_{index}
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH {widths[port]}
    parameter \\B_WIDTH {widths[port]}
    parameter \\Y_WIDTH 1
    connect \\A {ports[port]}
    connect \\B {twin_ports[port]}
    connect \\Y $cell_same_{port}_{index}
  end
""")
    wires.append(f"  wire $cell_operands_{index}\n  wire $cell_lemma_{index}\n")
    cells.append(f"""  cell $and $cell_and_{index}
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH 1
    parameter \\B_WIDTH 1
    parameter \\Y_WIDTH 1
    connect \\A $cell_same_A_{index}
    connect \\B $cell_same_B_{index}
    connect \\Y $cell_operands_{index}
  end
  cell $assume \\cell_function_{index}
    connect \\A $cell_same_Y_{index}
    connect \\EN $cell_operands_{index}
  end
""")

header = re.search(r"^module \\miter\n", text, re.M)
text = text[:header.end()] + "".join(wires) + text[header.end():]
head, tail = text.rsplit("\nend\n", 1)
open(target, "w").write("# written by tie_start_state.py from " + source + "\n" + head + "\n" + "".join(cells) + "end\n" + tail)
print(f"{len(pairs)} flip-flop pairs start from one free state, {sum(w for _, _, w in pairs)} bits each side")
print(f"{lemmas} twin arithmetic cells")
