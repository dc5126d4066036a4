#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep.py : released and patched RTL side by side
# ----------------------------------------------------------------------------
"""lockstep.py generate OUT_DIR PATCH [CASE.patch]
lockstep.py summary OUT_DIR

LOCKSTEP_SCENARIOS runs a part of the bench (names such as stalls_3), and
LOCKSTEP_FLUSHES=none fails a scenario in which the patched copy flushes.
"""
import json
import os
import re
import shutil
import subprocess
import sys

PROBE = "u_sequencer.flush"
REST_PROBE = "u_sequencer.rest_next"
REPORT_LIMIT = 20
EXTRA_FILES = ["tb/cells/icgx1_asap7_75t_l.sv"]
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")
PARAMETER = re.compile(r"^\s*parameter\s+int\s+(\w+)\s*=\s*(\w+)\s*,?\s*$")


def fail(message):
    print(f"lockstep: FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Copies of the RTL
# ============================================================================

def module_names(paths):
    names = []
    for path in paths:
        names += re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)
    return names


def renamed(text, names, prefix):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: prefix + match.group(1)[len("smr"):], text)


def make_copy(out_dir, label, prefix, files, patches):
    root = os.path.join(out_dir, label)
    shutil.rmtree(root, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.dirname(os.path.join(root, name)), exist_ok=True)
        shutil.copyfile(name, os.path.join(root, name))

    for patch in patches:
        # -N refuses a patch that is already in the RTL rather than reversing it.
        result = subprocess.run(["patch", "-s", "-N", "-p1", "-d", root, "-i", os.path.abspath(patch)],
                                stdin=subprocess.DEVNULL, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply to the {label} copy: {(result.stdout + result.stderr).strip()}")

    paths = [os.path.join(root, name) for name in files]
    names = module_names(paths)
    if "smr" not in names:
        fail(f"no module smr in the {label} copy")
    for name in names:
        if not name.startswith("smr"):
            fail(f"module {name} of the {label} copy does not start with smr")
    for path in paths:
        text = open(path).read()
        open(path, "w").write(renamed(text, names, prefix))
    return paths


# ============================================================================
# Wrapper
# ============================================================================

def top_header(path):
    text = open(path).read()
    match = re.search(r"^module\s+smr\b(.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"no header of module smr in {path}")
    parameters, ports = [], []
    for line in match.group(1).splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if line in ("", "#(", ") (", "(", ")"):
            continue
        port = PORT.match(line)
        parameter = PARAMETER.match(line)
        if port:
            ports.append((port.group(1), port.group(2) or "", port.group(3)))
        elif parameter:
            parameters.append((parameter.group(1), parameter.group(2)))
        else:
            fail(f"unparsed line of the smr header in {path}: {line}")
    if not any(direction == "output" for direction, _, _ in ports):
        fail(f"no output port in {path}")
    return parameters, ports


def wrapper_text(parameters, ports, probe):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["// " + "-" * 76,
             "// smr_lockstep.sv : released and patched smr in lock-step",
             "// " + "-" * 76,
             ""]

    # ports
    head = "module smr"
    if parameters:
        head += " #(\n" + ",\n".join(f"  parameter int {name} = {value}" for name, value in parameters) + "\n)"
    lines.append(head + " (")
    lines.append(",\n".join(f"  {direction:<6} logic {width:<9} {name}" for direction, width, name in ports))
    lines += [");", ""]

    # copies
    for width, name in outputs:
        lines.append(f"  logic {width:<9} {name}_a;")
        lines.append(f"  logic {width:<9} {name}_b;")
    lines.append("")
    overrides = ", ".join(f".{name}({name})" for name, _ in parameters)
    for module, instance, suffix in (("smr_a", "u_released", "_a"), ("smr_b", "u_patched", "_b")):
        lines.append(f"  {module} {'#(' + overrides + ') ' if overrides else ''}{instance} (")
        connections = []
        for direction, _, name in ports:
            signal = name + suffix if direction == "output" else name
            connections.append(f"    .{name:<14} ({signal})")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]
    for _, name in outputs:
        lines.append(f"  assign {name} = {name}_a;")
    lines.append("")

    # comparison
    lines += [
        f"  localparam int REPORT_LIMIT = {REPORT_LIMIT};",
        "",
        "  longint cycle          = 0;",
        "  longint compared       = 0;",
        "  longint flushes        = 0;",
        "  longint first_flush    = 0;",
        "  longint first_differ   = 0;",
        "  longint differ_before  = 0;",
        "  longint differ_after   = 0;",
        "  longint flush_unknown  = 0;",
        "  int     reported       = 0;",
        "  bit     started        = 1'b0;",
        "  bit     flush_known    = 1'b0;",
        "  longint rest_run       = 0;",
        "  longint rest_longest   = 0;",
        "  logic   flush_probe;",
        "  logic   rest_probe;",
        "  string  differing;",
    ]
    for _, name in outputs:
        lines.append(f"  longint {name}_before = 0;")
        lines.append(f"  longint {name}_after  = 0;")
    lines += ["",
              f"  assign flush_probe = u_patched.{probe};",
              f"  assign rest_probe  = u_patched.{REST_PROBE};",
              "",
              "  // Nothing is compared ahead of the first edge that samples rst_n low.",
              "  // From there !== takes X as a value of its own, equal only to X.",
              "  always @(posedge clk) begin",
              "    cycle++;",
              "    if (rst_n === 1'b0) started = 1'b1;",
              "    if (started) begin",
              "      compared++;",
              "      differing = \"\";"]
    for _, name in outputs:
        lines += [f"      if ({name}_a !== {name}_b) begin",
                  f"        differing = {{differing, $sformatf(\" {name} %h/%h\", {name}_a, {name}_b)}};",
                  f"        if (flushes == 0) {name}_before++;",
                  f"        else {name}_after++;",
                  "      end"]
    lines += [
        "      if (differing != \"\") begin",
        "        if (first_differ == 0) first_differ = cycle;",
        "        if (flushes == 0) differ_before++;",
        "        else differ_after++;",
        "        if (reported < REPORT_LIMIT) begin",
        "          reported++;",
        "          $display(\"lockstep: cycle %0d differs %s flush:%s\", cycle,",
        "                   (flushes == 0) ? \"before\" : \"after\", differing);",
        "        end",
        "      end",
        "",
        "      // The flush takes effect at this edge, so a difference sampled here",
        "      // still counts as one ahead of it.",
        "      if (flush_probe === 1'b1) begin",
        "        flushes++;",
        "        if (first_flush == 0) first_flush = cycle;",
        "        if (flushes <= REPORT_LIMIT) $display(\"lockstep: flush at cycle %0d\", cycle);",
        "      end else if (flush_probe !== 1'b0 && flush_known) begin",
        "        flush_unknown++;",
        "        if (flush_unknown <= REPORT_LIMIT) $display(\"lockstep: flush unknown at cycle %0d\", cycle);",
        "      end",
        "      if (!$isunknown(flush_probe)) flush_known = 1'b1;",
        "      rest_run = (rest_probe === 1'b1) ? rest_run + 1 : 0;",
        "      if (rest_run > rest_longest) rest_longest = rest_run;",
        "    end",
        "  end",
        "",
        "  final begin",
        "    $display(\"lockstep: end cycles %0d compared %0d flushes %0d first_flush %0d first_differ %0d "
        "before %0d after %0d unknown_flush %0d longest_rest %0d\",",
        "             cycle, compared, flushes, first_flush, first_differ, differ_before, differ_after, flush_unknown,",
        "             rest_longest);"]
    for _, name in outputs:
        lines.append(f"    $display(\"lockstep: port {name} before %0d after %0d\", {name}_before, {name}_after);")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


# ============================================================================
# Scenarios of the bench
# ============================================================================

def scenarios(design):
    rows = []
    for plusargs in design["bench"]["plusargs"]:
        test = re.search(r"\+test=(\w+)", plusargs)
        seed = re.search(r"\+seed=(\d+)", plusargs)
        if not test or not seed:
            fail(f"bench line without +test or +seed: {plusargs}")
        rows.append((f"{test.group(1)}_{seed.group(1)}", test.group(1), seed.group(1), plusargs))
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        fail("two bench lines with the same test and seed")

    chosen = os.environ.get("LOCKSTEP_SCENARIOS", "").split()
    for name in chosen:
        if name not in names:
            fail(f"no scenario {name} in the bench (scenarios: {' '.join(names)})")
    if chosen:
        rows = [row for row in rows if row[0] in chosen]
    return rows, len(names)


def generate(out_dir, patch, case_patch):
    design = json.load(open("design.json"))
    files = design["files"]
    for name in files + EXTRA_FILES + design["bench"]["files"] + [patch] + ([case_patch] if case_patch else []):
        if not os.path.isfile(name):
            fail(f"missing {name}")
    os.makedirs(out_dir, exist_ok=True)

    released = make_copy(out_dir, "released", "smr_a", files, [])
    patched = make_copy(out_dir, "patched", "smr_b", files, [patch] + ([case_patch] if case_patch else []))
    if all(open(a).read().replace("smr_a", "smr_b") == open(b).read() for a, b in zip(released, patched)):
        fail(f"{patch} changes nothing")

    if "rtl/smr.sv" not in files:
        fail("no rtl/smr.sv in design.json")
    parameters, ports = top_header("rtl/smr.sv")
    wrapper = os.path.join(out_dir, "smr_lockstep.sv")
    open(wrapper, "w").write(wrapper_text(parameters, ports, PROBE))

    with open(os.path.join(out_dir, "files.f"), "w") as listing:
        for name in released + patched + [wrapper] + EXTRA_FILES + design["bench"]["files"]:
            listing.write(name + "\n")

    rows, total = scenarios(design)
    with open(os.path.join(out_dir, "scenarios.tsv"), "w") as table:
        for name, _, seed, plusargs in rows:
            table.write(f"{name}\t{seed}\t{plusargs}\n")
    with open(os.path.join(out_dir, "bench.txt"), "w") as bench:
        outputs = sum(direction == "output" for direction, _, _ in ports)
        bench.write(f"top {design['bench']['top']}\nscenarios {total}\noutputs {outputs}\n")
    print(f"lockstep: {len(released)} files a copy, {len(ports)} ports, {len(rows)} of {total} scenarios in {out_dir}")


# ============================================================================
# Summary of a run
# ============================================================================

END = re.compile(r"^lockstep: end cycles (\d+) compared (\d+) flushes (\d+) first_flush (\d+) "
                 r"first_differ (\d+) before (\d+) after (\d+) unknown_flush (\d+) longest_rest (\d+)$")
PORT_LINE = re.compile(r"^lockstep: port (\w+) before (\d+) after (\d+)$")
COLUMNS = [("name", "scenario", "<14"), ("compared", "compared", ">9"), ("rest", "longest rest", ">13"),
           ("flushes", "flushes", ">8"), ("first", "first flush", ">12"), ("differ", "first differ", ">13"),
           ("after", "differ after", ">13")]
KNOWN = [END, PORT_LINE,
         re.compile(r"^lockstep: cycle \d+ differs (before|after) flush:( \w+ [0-9a-fA-FxXzZ]+/[0-9a-fA-FxXzZ]+)+$"),
         re.compile(r"^lockstep: flush at cycle \d+$"),
         re.compile(r"^lockstep: flush unknown at cycle \d+$")]


def judge(out_dir, name, test, seed, outputs, no_flush):
    row = {"name": name, "compared": "-", "rest": "-", "flushes": "-", "first": "-", "differ": "-", "after": "-",
           "ports": "-"}
    folder = os.path.join(out_dir, name)
    try:
        status = open(os.path.join(folder, "status")).read().strip()
        lines = open(os.path.join(folder, "run.log"), errors="replace").read().splitlines()
    except OSError:
        return row, ["not run"]

    problems = []
    if status != "ok":
        problems.append(status or "no status")

    # bench
    bench = [line for line in lines if re.match(rf"^test {test} seed {seed}: (\d+) cycles,", line)]
    if len(bench) != 1:
        problems.append(f"{len(bench)} result lines of test {test} seed {seed}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append("no BENCH PASS")
    bench_failures = [line for line in lines if line.startswith("FAIL cycle")]
    if bench_failures:
        problems.append(f"bench: {bench_failures[0]}")

    # comparison
    for line in lines:
        if line.startswith("lockstep:") and not any(pattern.match(line) for pattern in KNOWN):
            problems.append(f"unparsed line: {line}")
    ends = [END.match(line) for line in lines if END.match(line)]
    if len(ends) != 1:
        problems.append(f"{len(ends)} end lines of the comparison")
        return row, problems
    cycles, compared, flushes, first, differ, before, after, unknown, rest = (int(value) for value in ends[0].groups())
    ports = {match.group(1): (int(match.group(2)), int(match.group(3)))
             for match in (PORT_LINE.match(line) for line in lines) if match}
    row.update(compared=str(compared), rest=str(rest), flushes=str(flushes), first=str(first) if flushes else "-",
               differ=str(differ) if differ else "-", after=str(after),
               ports=",".join(port for port, counts in ports.items() if counts[1]) or "-")
    if len(ports) != outputs:
        problems.append(f"{len(ports)} port lines for {outputs} outputs")

    if compared == 0:
        problems.append("no cycle compared")
    # A $finish from the bench's monitor can land ahead of the comparison at
    # the same edge, so the two counts may differ by one.
    if len(bench) == 1:
        bench_cycles = int(re.match(r"^test \w+ seed \d+: (\d+) cycles", bench[0]).group(1))
        if abs(cycles - bench_cycles) > 1:
            problems.append(f"{cycles} cycles compared against {bench_cycles} of the bench")
    if before:
        ports_before = ",".join(port for port, counts in ports.items() if counts[0])
        problems.append(f"{before} cycles differ before any flush ({ports_before})")
    if unknown:
        problems.append(f"flush unknown in {unknown} cycles")
    if no_flush and flushes:
        problems.append(f"{flushes} flushes, none expected")
    return row, problems


def summary(out_dir):
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(os.path.join(out_dir, "scenarios.tsv"))]
        bench = open(os.path.join(out_dir, "bench.txt")).read()
        total = int(re.search(r"^scenarios (\d+)$", bench, re.M).group(1))
        outputs = int(re.search(r"^outputs (\d+)$", bench, re.M).group(1))
    except (OSError, AttributeError) as error:
        fail(f"no scenario list in {out_dir}: {error}")
    if not rows:
        fail(f"empty scenario list in {out_dir}")
    for row in rows:
        if len(row) != 3 or not re.search(r"\+test=\w+", row[2]):
            fail(f"unparsed line of {out_dir}/scenarios.tsv: {' '.join(row)}")
    flushes_setting = os.environ.get("LOCKSTEP_FLUSHES", "")
    if flushes_setting not in ("", "none"):
        fail(f"LOCKSTEP_FLUSHES is '{flushes_setting}', not empty or none")

    header = " ".join(f"{title:{width}}" for _, title, width in COLUMNS) + "  verdict  ports that differ after a flush"
    report = [header, "-" * len(header)]
    failed = 0
    flushed = []
    reasons = []
    for name, seed, plusargs in rows:
        test = re.search(r"\+test=(\w+)", plusargs).group(1)
        row, problems = judge(out_dir, name, test, seed, outputs, flushes_setting == "none")
        failed += bool(problems)
        reasons += [f"{name}: {problem}" for problem in problems]
        if row["flushes"] not in ("-", "0"):
            flushed.append(f"{name} {row['flushes']}")
        cells = " ".join(f"{row[key]:{width}}" for key, _, width in COLUMNS)
        report.append(f"{cells}  {'FAIL' if problems else 'PASS':<7}  {row['ports']}")
    report += reasons

    partial = "" if len(rows) == total else f" (a part of the bench's {total})"
    flush_text = f"flushes in {', '.join(flushed)}" if flushed else "no flush"
    if failed:
        report.append(f"LOCKSTEP FAIL: {failed} of {len(rows)} scenarios failed{partial}, {flush_text}")
    else:
        report.append(f"LOCKSTEP PASS: {len(rows)} of {len(rows)} scenarios{partial}, {flush_text}")
    text = "\n".join(report)
    print(text)
    open(os.path.join(out_dir, "summary.txt"), "w").write(text + "\n")
    return 1 if failed else 0


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if len(sys.argv) >= 4 and sys.argv[1] == "generate":
        generate(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) > 4 else "")
        return 0
    if len(sys.argv) == 3 and sys.argv[1] == "summary":
        return summary(sys.argv[2])
    fail("usage: lockstep.py generate OUT_DIR PATCH [CASE.patch] | summary OUT_DIR")


if __name__ == "__main__":
    sys.exit(main())
