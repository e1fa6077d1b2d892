#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

SYNC_MODULE = "reset_sync"
SYNC_OUTPUT = "rst"
GATE_MODULE = "clock_gate"
GATE_ENABLE = "en"
TIED_LOW = ["test_mode", "scan_en"]

# The wrapper's cell comes from the kit, so the wrapper is read as this box.
# A changed port list makes the elaboration fail, not pass.
GATE_STUB = f"""module {GATE_MODULE} (
  input  logic clk,
  input  logic {GATE_ENABLE},
  input  logic test_en,
  output logic gclk
);
endmodule
"""

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}
ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR"}
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor"}
CARRY = {"$add", "$sub"}
WHOLE = {"$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
         "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
         "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr",
         "$shift", "$shiftx", "$demux", "$lut", "$sop", "$concat", "$slice", "$tribuf", "$bweqx"}
MEMORY_WORD = re.compile(r"^\$memory\\(.+)\[\d+\]\$\d+$")
# The base netlist skips opt_merge, which would keep one source line for
# logic shared between modules.
FOLD = "opt_expr -mux_undef -mux_bool -fine -full; opt_muxtree; opt_reduce -full; opt_clean"
SETTLE = f"{FOLD}; opt_merge -share_all; opt_clean"


class CannotRun(Exception):
    pass


# DESIGN DESCRIPTION
def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    root = os.path.dirname(os.path.abspath(path))
    files = list(design.get("files", []))
    if not files or "top" not in design:
        raise CannotRun(f"{path} names no top or no files")
    gate_files = [name for name in files if os.path.basename(name) == f"{GATE_MODULE}.sv"]
    if not gate_files:
        raise CannotRun(f"{path} holds no {GATE_MODULE}.sv")
    files = [name for name in files if name not in gate_files]
    models = [os.path.join("models", f"{macro}.v") for macro in design.get("macros", [])]
    for name in files + models:
        if not os.path.isfile(os.path.join(root, name)):
            raise CannotRun(f"{name} is missing under {root}")
    return {"root": root, "top": design["top"], "files": files, "models": models,
            "macros": design.get("macros", []), "defines": design.get("defines", [])}


# YOSYS RUNS
def run_yosys(script, build, name, root):
    script_path = os.path.join(build, f"{name}.ys")
    log_path = os.path.join(build, f"{name}.log")
    with open(script_path, "w") as handle:
        handle.write(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=root)
    except OSError as error:
        raise CannotRun(f"yosys does not start: {error}")
    if result.returncode != 0:
        tail = "\n".join(result.stdout.strip().splitlines()[-15:])
        raise CannotRun(f"yosys failed on {script_path} (log {log_path}):\n{tail}")


def elaborate(design, build):
    stub = os.path.join(build, f"{GATE_MODULE}_box.sv")
    with open(stub, "w") as handle:
        handle.write(GATE_STUB)
    boxes = [GATE_MODULE, SYNC_MODULE] + design["macros"]
    options = ["--allow-use-before-declare"]
    options += [f"-D {define}" for define in design["defines"]]
    options += [f"--blackboxed-module {box}" for box in boxes]
    sources = [stub] + design["models"] + design["files"]
    top = design["top"]
    lines = [f"read_slang {' '.join(options)} {' '.join(sources)} --top {top}",
             f"hierarchy -top {top}",
             "proc",
             f"cd {top}"]
    for port in TIED_LOW:
        lines.append(f"select -assert-count 1 w:{port}")
        lines.append(f"delete -input w:{port}")
        lines.append(f"connect -set {port} 1'0")
    lines.append("cd ..")
    return lines


def flatten():
    # Flops and gates are kept, so that a flop whose D folds to a constant is
    # still there to be read.
    return ["flatten",
            "memory_collect",
            "memory_map",
            f"setattr -set keep 1 t:$dff t:$aldff t:$adff t:$dffsr t:$dlatch t:{GATE_MODULE}",
            FOLD,
            FOLD]


def load_module(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise CannotRun(f"{path} holds no module {top}")
    return modules


# REQUESTS
# Each synchronizer is read as a box, and the net on its output is a request.
def find_requests(modules, top):
    module = modules[top]
    requests = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] != SYNC_MODULE:
            continue
        bits = cell["connections"].get(SYNC_OUTPUT)
        if not bits or len(bits) != 1 or not isinstance(bits[0], int):
            raise CannotRun(f"{cell_name}.{SYNC_OUTPUT} is not a single net")
        names = [name for name, net in module["netnames"].items()
                 if net["bits"] == bits and not net.get("hide_name")]
        if not names:
            raise CannotRun(f"{cell_name}.{SYNC_OUTPUT} drives no named net")
        requests.append({"net": min(names, key=lambda name: (name.count("."), len(name))), "instance": cell_name})
    return sorted(requests, key=lambda request: request["net"])


# FAN-OUT
# Bitwise cells, multiplexers and adders are followed bit by bit, and every
# other cell as a whole.
def bit_map(cell, output):
    kind = cell["type"]
    pins = cell["connections"]
    parameters = cell.get("parameters", {})
    inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
    every = [bit for pin in inputs for bit in pins[pin]]
    width = len(pins[output])

    def signed(pin):
        value = parameters.get(f"{pin}_SIGNED", "0")
        return int(value, 2) if isinstance(value, str) else int(value)

    def extended(pin, index):
        bits = pins.get(pin, [])
        if index < len(bits):
            return [bits[index]]
        return [bits[-1]] if bits and signed(pin) else []

    if kind in BITWISE:
        return [sum((extended(pin, index) for pin in ("A", "B") if pin in pins), []) for index in range(width)]
    if kind in CARRY:
        return [sum((extended(pin, low) for pin in ("A", "B") for low in range(index + 1)), [])
                for index in range(width)]
    if kind == "$mux":
        return [[pins["A"][index], pins["B"][index]] + pins["S"] for index in range(width)]
    if kind == "$bwmux":
        return [[pins["A"][index], pins["B"][index], pins["S"][index]] for index in range(width)]
    if kind == "$pmux":
        words = len(pins["B"]) // width
        return [[pins["A"][index]] + [pins["B"][word * width + index] for word in range(words)] + pins["S"]
                for index in range(width)]
    if kind == "$bmux":
        words = len(pins["A"]) // width
        return [[pins["A"][word * width + index] for word in range(words)] + pins["S"] for index in range(width)]
    if kind in WHOLE:
        return [every] * width
    raise CannotRun(f"cell type {kind} at {source(cell)} is not understood")


def source(cell):
    text = cell.get("attributes", {}).get("src", "")
    match = re.match(r"([^:|]+):(\d+)", text)
    return f"{match.group(1)}:{match.group(2)}" if match else "unknown source"


def fan_out(module, boxes, start):
    readers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for index, bit in enumerate(cell["connections"][pin]):
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, pin, index))

    maps = {}
    reached = set(start)
    queue = collections.deque(start)
    sinks = {}
    while queue:
        bit = queue.popleft()
        for name, pin, index in readers.get(bit, []):
            cell = module["cells"][name]
            kind = cell["type"]
            if kind in FLOPS or kind in boxes or not kind.startswith("$"):
                sinks.setdefault(name, {}).setdefault(pin, set()).add(index)
                continue
            for output in [pin for pin, direction in cell["port_directions"].items() if direction == "output"]:
                if (name, output) not in maps:
                    maps[(name, output)] = bit_map(cell, output)
                for out_index, reads in enumerate(maps[(name, output)]):
                    target = cell["connections"][output][out_index]
                    if isinstance(target, int) and bit in reads and target not in reached:
                        reached.add(target)
                        queue.append(target)
    return sinks


# The logic nearest the register that reads the request is named as the cause.
def entry_point(module, drivers, start, request_bits):
    seen = set()
    queue = collections.deque(bit for bit in start if isinstance(bit, int))
    while queue:
        bit = queue.popleft()
        if bit in seen or bit not in drivers:
            continue
        seen.add(bit)
        name, pin, index = drivers[bit]
        cell = module["cells"][name]
        if cell["type"] in FLOPS or not cell["type"].startswith("$"):
            continue
        reads = bit_map(cell, pin)[index]
        if set(reads) & request_bits:
            return source(cell)
        queue.extend(reads)
    return "unknown source"


# NAMES
def register_name(name, cell, module):
    match = re.match(r"^(.*?)\$driver\$(.+)$", name)
    if match:
        return match.group(1) + match.group(2)
    bits = cell["connections"].get("Q", [])
    named = [(net_name, net) for net_name, net in module["netnames"].items()
             if not net.get("hide_name") and set(bits) & set(net["bits"])]
    if named:
        return min(named, key=lambda item: (item[0].count("."), len(item[0])))[0]
    return name


# REQUEST SAMPLERS
# A bit that folds to no constant passes when it reads nothing but the other
# requests (u_axi_master.draining takes axi_rst beside core_rst_req).
def drivers_of(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][pin]):
                    drivers[bit] = (name, pin, index)
    return drivers


def reads_requests_only(module, drivers, start):
    seen = set()
    queue = [start]
    while queue:
        bit = queue.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit not in drivers:
            return False
        name, pin, index = drivers[bit]
        cell = module["cells"][name]
        if cell["type"] == SYNC_MODULE:
            continue
        if cell["type"] in FLOPS or not cell["type"].startswith("$"):
            return False
        queue += bit_map(cell, pin)[index]
    return True


# RULE
def judge(request, sinks, base, tied, boxes):
    base_drivers = drivers_of(base)
    request_bits = set(base["netnames"][request["net"]]["bits"])
    violations = []
    registers = 0
    gates = 0
    notes = []
    words = {}
    drivers = drivers_of(tied)
    for name in sorted(sinks):
        pins = sinks[name]
        cell = base["cells"][name]
        kind = cell["type"]
        where = source(cell)
        net = request["net"]

        def cause(pin, indices):
            bits = [cell["connections"][pin][index] for index in indices]
            return entry_point(base, base_drivers, bits, request_bits)

        if kind == GATE_MODULE:
            gates += 1
            if set(pins) - {GATE_ENABLE}:
                violations.append((net, name, f"{net} reaches {', '.join(sorted(set(pins) - {GATE_ENABLE}))} of "
                                               f"clock gate {name} ({where})"))
                continue
            if name not in tied["cells"]:
                raise CannotRun(f"clock gate {name} is gone from the tied copy of {net}")
            enable = tied["cells"][name]["connections"][GATE_ENABLE]
            if enable != ["1"]:
                state = "closes" if enable == ["0"] else "does not hold open"
                violations.append((net, name, f"{net} {state} clock gate {name} ({where}) "
                                                f"through {cause(GATE_ENABLE, [0])}"))
            continue
        if kind in boxes or not kind.startswith("$"):
            notes.append(f"{net} reaches {kind} {name} pins {', '.join(sorted(pins))}, not checked")
            continue
        registers += 1
        if set(pins) & ASYNC_PINS:
            continue
        if kind != "$dff" or set(pins) != {"D"}:
            raise CannotRun(f"{kind} {name} takes {net} on {', '.join(sorted(pins))}, which this check does not judge")
        if name not in tied["cells"]:
            raise CannotRun(f"register {name} is gone from the tied copy of {net}")
        next_state = tied["cells"][name]["connections"]["D"]
        loose = [index for index in sorted(pins["D"]) if isinstance(next_state[index], int)]
        if not loose:
            continue
        if all(reads_requests_only(tied, drivers, next_state[index]) for index in loose):
            notes.append(f"{net} reaches register {register_name(name, cell, base)}, which samples it with other requests")
            continue
        word = MEMORY_WORD.match(name)
        if word:
            memory = words.setdefault(word.group(1), {"count": 0, "cause": cause("D", loose)})
            memory["count"] += 1
            continue
        width = len(next_state)
        part = "" if len(loose) == width else f" ({len(loose)} of {width} bits)"
        register = register_name(name, cell, base)
        violations.append((net, register, f"{net} qualifies register {register}{part} ({where}) "
                                          f"through {cause('D', loose)}"))
    for memory, word in sorted(words.items()):
        violations.append((net, memory, f"{net} qualifies {word['count']} words of memory {memory} "
                                        f"through {word['cause']}"))
    return violations, registers, gates, notes


# ALLOW-LIST
# One entry a line: request, register or gate, and the reason it is harmless.
def read_allowed(path):
    allowed = {}
    if not path:
        return allowed
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise CannotRun(f"line {number} of {path} is not understood: {line.strip()}")
        allowed[(fields[0], fields[1])] = fields[2].strip()
    return allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description (JSON)")
    parser.add_argument("--build", required=True)
    parser.add_argument("--request", action="append", default=[])
    parser.add_argument("--allow", help="allow-list of harmless registers")
    parser.add_argument("--expect-fail", action="append", default=[])
    args = parser.parse_args()

    started = time.time()
    try:
        if shutil.which("yosys") is None:
            raise CannotRun("yosys is not on PATH")
        design = read_design(args.design)
        allowed = read_allowed(args.allow)
        used = set()
        build = os.path.abspath(args.build)
        os.makedirs(build, exist_ok=True)
        boxes = set(design["macros"]) | {GATE_MODULE}
        top = design["top"]

        # REQUESTS
        lines = elaborate(design, build)
        lines.append(f"write_json {os.path.join(build, 'hierarchy.json')}")
        run_yosys("\n".join(lines) + "\n", build, "hierarchy", design["root"])
        requests = find_requests(load_module(os.path.join(build, "hierarchy.json"), top), top)
        found = {request["net"] for request in requests}
        missing = [name for name in args.request if name not in found]
        if missing:
            raise CannotRun(f"request {', '.join(missing)} not found among {', '.join(sorted(found)) or 'none'}")
        unnamed = sorted(found - set(args.request)) if args.request else []
        if unnamed:
            raise CannotRun(f"request {', '.join(unnamed)} is not on the command line")
        if not requests:
            raise CannotRun(f"no {SYNC_MODULE} instance in {top}")

        # BASE NETLIST AND ONE TIED COPY PER REQUEST
        # Removing the synchronizer's box leaves its output net undriven, so
        # the net can take the constant.
        lines = elaborate(design, build) + flatten()
        lines += [f"write_json {os.path.join(build, 'base.json')}", "design -save base"]
        for request in requests:
            lines += ["design -load base",
                      f"delete {top}/{request['instance']}",
                      f"cd {top}",
                      f"connect -set {request['net']} 1'1",
                      "cd ..",
                      SETTLE,
                      SETTLE,
                      f"write_json {os.path.join(build, 'tied_' + request['net'] + '.json')}"]
        run_yosys("\n".join(lines) + "\n", build, "tied", design["root"])

        base = load_module(os.path.join(build, "base.json"), top)[top]
        failures = []
        counts = []
        for request in requests:
            tied = load_module(os.path.join(build, f"tied_{request['net']}.json"), top)[top]
            if tied["netnames"].get(request["net"], {}).get("bits") != ["1"]:
                raise CannotRun(f"{request['net']} does not read 1 in its tied copy")
            start = base["netnames"][request["net"]]["bits"]
            sinks = fan_out(base, boxes, start)
            violations, registers, gates, notes = judge(request, sinks, base, tied, boxes)
            if registers + gates == 0:
                raise CannotRun(f"{request['net']} reaches no register and no clock gate")
            for net, name, line in violations:
                if (net, name) in allowed:
                    used.add((net, name))
                    print(f"  allowed: {line}: {allowed[(net, name)]}")
                else:
                    print(f"  fail: {line}")
                    failures.append(line)
            for line in notes:
                print(f"  note: {line}")
            counts.append(f"{request['net']} {registers} registers {gates} gates")
        for net, name in sorted(set(allowed) - used):
            line = f"allow-list entry {net} {name} matches no violation"
            print(f"  fail: {line}")
            failures.append(line)
    except CannotRun as error:
        print(f"RESET REQUEST CHECK FAIL: cannot run: {error}")
        return 2

    elapsed = time.time() - started
    summary = f"{'; '.join(counts)}; {elapsed:.0f} s"
    if args.expect_fail:
        missing = [text for text in args.expect_fail if not any(text in failure for failure in failures)]
        extra = [failure for failure in failures if not any(text in failure for text in args.expect_fail)]
        for text in missing:
            print(f"  not caught: {text}")
        for failure in extra:
            print(f"  not expected: {failure}")
        if missing or extra:
            print(f"RESET REQUEST CHECK TEST FAIL: {summary}")
            return 1
        print(f"RESET REQUEST CHECK TEST PASS: the bad case fails on {len(failures)} items; {summary}")
        return 0
    if failures:
        print(f"RESET REQUEST CHECK FAIL: {len(failures)} violations; {summary}")
        return 1
    print(f"RESET REQUEST CHECK PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
