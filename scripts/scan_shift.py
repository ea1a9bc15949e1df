"""Shift a pattern through every scan chain of a gate-level pru netlist."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16

# Clock and edge of each chain, in port order
CHAIN_CLOCKS = [("core_clk", "rise")] * 7 + [("reg_clk", "rise")] + \
    [(f"rx_fclk{n}", "rise") for n in range(4)] + [(f"rx_fclk{n}", "fall") for n in range(4)]

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("--cells", type=Path, required=True, help="cell models made from the kit's Liberty")
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()
args.work.mkdir(parents=True, exist_ok=True)

models = [args.cells, ROOT / "tb/models/ICGx1_ASAP7_75t_R.v", *sorted((ROOT / "tb/models").glob("fakeram*.v"))]
bench = ROOT / "tb/scan/scan_shift_tb.sv"


def fail(message):
    print(message)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


# Output pins of every model
outputs = {}
for path in models:
    if not path.exists():
        fail(f"missing model file {path}")
    for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", path.read_text(), re.M | re.S):
        outputs[module] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))

# Netlist: one statement per semicolon
if not args.netlist.exists():
    fail(f"missing netlist {args.netlist}")
text = args.netlist.read_text()
top = re.search(r"^\s*module\s+pru\b(.*?)^\s*endmodule", text, re.M | re.S)
if not top:
    fail(f"no module pru in {args.netlist}")

ports = {}
drivers = {}
pins = {}
masters = {}
stubs = set()
flavours = set()
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
for statement in top.group(1).split(";"):
    statement = statement.strip()
    if not statement or statement.startswith("("):
        continue
    word = statement.split(None, 1)[0]
    if word in ("input", "output", "inout"):
        match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = plain(name)
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
        continue
    if word in ("wire", "reg", "tri", "supply0", "supply1"):
        continue
    if word == "assign":
        target, source = statement[len("assign"):].split("=", 1)
        drivers[plain(target)] = ("assign", None, plain(source))
        continue

    match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        fail(f"cannot parse netlist statement: {statement[:120]}")
    master, name, body = match.group(1), plain(match.group(2)), match.group(3)
    masters[name] = master
    connected = {}
    for pin, net in connection.findall(body):
        net = net.strip()
        if net.startswith("{"):
            bits = [plain(bit) for bit in net[1:-1].split(",")]
            for offset, bit in enumerate(bits):
                connected[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        elif net:
            connected[pin] = plain(net)
    pins[name] = connected
    # Timing repair may swap the clock gate's threshold flavour, and the
    # clock-tree stage its drive; the function stays that of the modelled one
    if master not in outputs and re.fullmatch(r"ICGx[1-5]_ASAP7_75t_(R|L|SL)", master):
        outputs[master] = outputs["ICGx1_ASAP7_75t_R"]
        flavours.add(master)
    if master not in outputs:
        if connected:
            fail(f"no model for {master} ({name})")
        stubs.add(master)
        continue
    for pin, net in connected.items():
        if pin.split("[")[0] in outputs[master]:
            drivers[net] = (master, name, pin)

for port in [f"scan_in[{i}]" for i in range(CHAINS)] + [f"scan_out[{i}]" for i in range(CHAINS)]:
    if port not in ports:
        fail(f"netlist has no port {port}")


# Each chain from its scan output back to its scan input, through buffers,
# inverters and lockup latches
def trace(index):
    net = f"scan_out[{index}]"
    flops = []
    parity = 0
    seen = set()
    while True:
        if ports.get(net) == "input":
            if net == f"scan_in[{index}]":
                return flops[::-1], parity, None
            return flops[::-1], parity, f"reaches {net}"
        if net not in drivers:
            return flops[::-1], parity, f"net {net} has no driver"
        master, name, pin = drivers[net]
        if master == "assign":
            net = pin
            continue
        if name in seen:
            return flops[::-1], parity, f"loops at {name}"
        seen.add(name)
        if re.match(r"SDF[HL]", master) and pin == "QN":
            flops.append(name)
            parity ^= 1
            net = pins[name].get("SI")
        elif re.match(r"(BUF|HB)", master) and pin == "Y":
            net = pins[name].get("A")
        elif master.startswith("INV") and pin == "Y":
            parity ^= 1
            net = pins[name].get("A")
        elif re.match(r"D[HL]L", master) and pin == "Q":
            net = pins[name].get("D")
        else:
            return flops[::-1], parity, f"{net} is driven by {master} {name}"
        if net is None:
            return flops[::-1], parity, f"{name} has an open input"


chains = [trace(i) for i in range(CHAINS)]

# Every scan flop on exactly one chain
scan_flops = {name for name, master in masters.items() if re.match(r"SDF[HL]", master)}
placed = {}
for index, (flops, _, _) in enumerate(chains):
    for name in flops:
        placed.setdefault(name, []).append(index)
shared = {name for name, found in placed.items() if len(found) > 1}
orphans = scan_flops - set(placed)

# Chain table for the bench
lengths = [len(flops) for flops, _, _ in chains]
header = args.work / "chains.svh"
header.write_text(
    f"// Generated by scripts/scan_shift.py from {args.netlist}\n"
    + f"localparam int LONGEST = {max(lengths)};\n"
    + f"localparam logic [15:0] CHAIN_PARITY = 16'b{''.join(str(p) for _, p, _ in chains[::-1])};\n\n"
    + "function automatic int chain_length(input int chain);\n  case (chain)\n"
    + "".join(f"    {i}: chain_length = {n};\n" for i, n in enumerate(lengths))
    + "    default: chain_length = 0;\n  endcase\nendfunction\n")
stub_file = args.work / "physical_cells.v"
stub_file.write_text("// Generated by scripts/scan_shift.py: cells without pins and clock gate flavours\n"
                     + "".join(f"module {master}();\nendmodule\n" for master in sorted(stubs))
                     + "".join(f"module {master}(input CLK, input ENA, input SE, output GCLK);\n"
                               f"  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                               f"endmodule\n" for master in sorted(flavours)))

# Simulation
start = time.time()
sources = [str(path) for path in models] + [str(stub_file), str(args.netlist), str(bench)]
log = args.work / "simulation.log"
if args.simulator == "icarus":
    image = args.work / "scan_shift.vvp"
    steps = [["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", "-I", str(args.work), *sources],
             ["vvp", "-n", str(image)]]
else:
    # Flops start from random values, so a chain that does not shift gives
    # back noise rather than a pattern that happens to match
    model_dir = args.work / "verilator"
    steps = [["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
              "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "-O1", "-CFLAGS", "-O1", "-j", str(args.threads), "--Mdir", str(model_dir), f"-I{args.work}",
              *sources],
             [str(model_dir / "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"]]
with log.open("w") as stream:
    for step in steps:
        stream.write(" ".join(step) + "\n")
        stream.flush()
        result = subprocess.run(step, stdout=stream, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail(f"{step[0]} exited with {result.returncode}, see {log}")
output = log.read_text()
seconds = time.time() - start

# Verdict per chain
shifted = {}
for index, verdict in re.findall(r"^chain (\d+) shift (.*)$", output, re.M):
    shifted[int(index)] = verdict.strip()
passed = True
for index, (flops, parity, broken) in enumerate(chains):
    clock, edge = CHAIN_CLOCKS[index]
    problems = []
    if broken:
        problems.append(f"trace {broken}")
    if any(name in shared for name in flops):
        problems.append("shares flops with another chain")
    verdict = shifted.get(index, "missing from the simulation log")
    if verdict != "ok":
        problems.append(f"shift {verdict}")
    passed &= not problems
    print(f"chain {index:2d}  {clock:8s} {edge:4s}  {len(flops):5d} flops  parity {parity}  "
          + ("pass" if not problems else "FAIL " + "; ".join(problems)))
print(f"{len(scan_flops)} scan flops, {sum(lengths)} on chains, {len(orphans)} on no chain; "
      f"{args.simulator} {seconds:.0f} s")
if orphans:
    passed = False
    print("on no chain: " + " ".join(sorted(orphans)[:5]) + (" ..." if len(orphans) > 5 else ""))
if "shift done" not in output:
    passed = False
    print("the simulation did not finish")
print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
sys.exit(0 if passed else 1)
