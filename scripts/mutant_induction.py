#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="k-induction on a miter of a reference and its mutant")
parser.add_argument("--golden", required=True, help="reference of the RTL as written")
parser.add_argument("--mutant", required=True, help="reference of the mutated RTL")
parser.add_argument("--boxes", required=True, help="black box declarations of the references")
parser.add_argument("--liberty", action="append", default=[], help="Liberty file of cells that the references instantiate")
parser.add_argument("--top", required=True)
parser.add_argument("--invariants", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--steps", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"mutant induction: FAIL: {message}")
    sys.exit(1)


def run_yosys(script, log):
    (work / script).write_text(SCRIPTS[script])
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(work / log), str(work / script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{script} ran past {args.timeout} s")
    return result.returncode, (work / log).read_text() if (work / log).exists() else ""


# INVARIANT FILE
apart = []
holds = []
for number, line in enumerate(Path(args.invariants).read_text().splitlines(), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    word, _, rest = line.partition(" ")
    if word == "apart":
        apart += rest.split()
    elif word == "hold" and rest.strip():
        holds.append(rest.strip())
    else:
        fail(f"{args.invariants}:{number}: no 'apart' or 'hold' line: {line}")

# INSTANCES CUT TO PORTS
# Black boxes and library cells become ports of both designs, so their inputs
# are compared and their outputs are one shared input.
instance = re.compile(r"^\s+(\\?[A-Za-z_][\w$]*)\s+(?:#\s*\(|\\?[\w.\[\]$]+\s*\()", re.M)
cut = set()
for reference in (args.golden, args.mutant):
    for match in instance.finditer(Path(reference).read_text()):
        name = match.group(1)
        if not name.startswith("\\$") and name not in ("module", "input", "output", "wire", "reg", "assign"):
            cut.add(name)
cut_selection = " ".join(f"{side}/t:{name}" for side in ("gold", "gate") for name in sorted(cut))

SCRIPTS = {}
SCRIPTS["miter.ys"] = "\n".join(
    [f"read_verilog -lib {args.boxes}"]
    + [f"read_liberty -lib {lib}" for lib in args.liberty]
    + [
        f"read_verilog -icells {args.golden}",
        f"rename {args.top} gold",
        f"read_verilog -icells {args.mutant}",
        f"rename {args.top} gate",
        "hierarchy -check",
    ]
    + ([f"expose -evert {cut_selection}"] if cut else [])
    + [
        "miter -equiv -flatten gold gate miter_core",
        "hierarchy -top miter_core",
        f"write_verilog -noattr {work / 'miter.v'}",
        "",
    ]
)

# MITER
status, log = run_yosys("miter.ys", "miter.log")
if status != 0:
    fail(f"the miter was not built, see {work / 'miter.log'}")

text = (work / "miter.v").read_text()
start = text.find("module miter_core(")
end = text.find("endmodule", start)
if start < 0 or end < 0:
    fail("no miter_core module in miter.v")
body = text[start:end]

registers = {}
for match in re.finditer(r"^\s*reg\s*(?:\[\d+:\d+\])?\s*\\(gold|gate)\.(\S+)\s*;", body, re.M):
    registers.setdefault(match.group(2), set()).add(match.group(1))
if not registers:
    fail("the miter holds no registers")
single = sorted(name for name, sides in registers.items() if sides != {"gold", "gate"})
if single:
    fail("registers of one design only: " + ", ".join(single))
for name in apart:
    if name not in registers:
        fail(f"no register {name} in either design")


def names(expression):
    return re.sub(r"\b(gold|gate)\.([A-Za-z_]\w*(?:\[\d+\])?)", r"\\\1.\2 ", expression)


# INVARIANTS
# Every register outside the apart list is equal in both designs, and the
# outputs are equal, besides the hold lines.
paired = sorted(name for name in registers if name not in apart)
lines = ["  output bad;"]
lines.append("  wire registers_equal = " + " & ".join(f"(\\gold.{n}  == \\gate.{n} )" for n in paired) + ";")
terms = ["trigger", "!registers_equal"]
for index, expression in enumerate(holds):
    lines.append(f"  wire hold_{index} = {names(expression)};")
    terms.append(f"!hold_{index}")
lines.append("  assign bad = " + " | ".join(terms) + ";")
header_end = body.index(");")
body = body[:header_end] + ", bad" + body[header_end:] + "\n".join(lines) + "\n"
(work / "miter_held.v").write_text(text[:start] + body + text[end:])

SCRIPTS["induction.ys"] = "\n".join([
    f"read_verilog -icells {work / 'miter_held.v'}",
    "hierarchy -top miter_core",
    "proc",
    "flatten",
    "opt_clean",
    "setundef -undriven -zero",
    "setundef -zero",
    "opt -fast",
    f"sat -tempinduct -prove bad 0 -set-init-zero -maxsteps {args.steps} -verify",
    "",
])

# INDUCTION
status, log = run_yosys("induction.ys", "induction.log")
proven = re.search(r"Induction step proven: SUCCESS!", log)
base = re.findall(r"Base case for induction length (\d+) proven", log)
if status != 0 or not proven:
    failed = "a difference from the start state" if "model found" in log else "no inductive step"
    fail(f"{failed} within {args.steps} steps, see {work / 'induction.log'}")
print(f"mutant induction: PASS: {len(paired)} register pairs equal, {len(apart)} apart, "
      f"{len(holds)} held, inductive at length {max(int(b) for b in base)}")
