import sys

# signals of the miter's top scope only
path = sys.argv[1]
codes = {}
steps = []
scope = []
current = {}
time = 0
with open(path) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and len(scope) == 1:
            codes[words[3]] = words[4]
        elif words[0].startswith("#"):
            if current and time % 10 == 0:
                steps.append(dict(current))
            time = int(words[0][1:])
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            current[codes[words[0][1:]]] = words[0][0]
        elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
            current[codes[words[1]]] = words[0][1:]
if time % 10 == 0:
    steps.append(dict(current))


def number(text):
    return int(text, 2) if set(text) <= {"0", "1"} else text


names = ["slice_ready", "error_framing", "error_strikes", "error_input_invalid", "bcast_valid", "bcast_desc",
         "bcast_addr", "bcast_data", "busy", "slice_count", "price_count", "admit"]
print(f"trace of {len(steps) - 1} steps, reset released at step 24")
for step, state in enumerate(steps):
    differ = [n for n in names if state.get("gold_" + n) != state.get("gate_" + n)]
    if step >= 24 and differ:
        for name in differ:
            print(f"step {step}: {name} gold {number(state['gold_' + name]):#x} gate {number(state['gate_' + name]):#x}")
        break
