#!/usr/bin/env python3
# Lockstep sources of two releases

import argparse
import hashlib
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][ \t]*[0-9a-fA-FxXzZ_?]+)
  | (?P<directive>`[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<system>\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<escaped>\\\S+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<space>\s+)
  | (?P<other>.)
    """,
    re.S | re.X,
)

UNIT_KEYWORDS = {"module", "macromodule", "interface", "program", "package", "primitive", "checker"}
MACRO_DIRECTIVES = {"`define", "`undef", "`ifdef", "`ifndef", "`elsif"}
DIRECTIONS = {"input", "output", "inout"}
TYPE_WORDS = {"logic", "wire", "reg", "bit", "var", "signed", "unsigned", "tri"}
KIT_CLOCK_GATE = re.compile(r"^ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")

# Each output is compared at the rising edge of the clock that it belongs to in
# the interface port table. The scan outputs are split over both clocks, so
# they are compared at both.
SAMPLE_CLOCKS = {
    "result_data": ["clk_core"],
    "result_valid": ["clk_core"],
    "pass_out_data": ["clk_core"],
    "pass_out_valid": ["clk_core"],
    "ahb_hrdata": ["clk_fab"],
    "ahb_hreadyout": ["clk_fab"],
    "ahb_hresp": ["clk_fab"],
    "scan_out": ["clk_core", "clk_fab"],
}

# Differences printed in full; the rest are counted
PRINT_LIMIT = 10


def fail(message):
    print(f"compare_releases: FAIL: {message}")
    sys.exit(1)


def tokens(text):
    return [(match.lastgroup, match.group()) for match in TOKEN.finditer(text)]


def code(token_list):
    return [(kind, value) for kind, value in token_list if kind not in ("comment", "space")]


class Release:
    def __init__(self, label, folder):
        self.label = label
        self.folder = Path(folder)
        self.files = sorted(self.folder.glob("*.sv"))
        if not self.files:
            fail(f"no .sv files in {folder}")
        self.tokens = {path: tokens(path.read_text()) for path in self.files}
        self.units = {}
        self.macros = set()
        self.cells = set()
        for path, token_list in self.tokens.items():
            self.scan(path, code(token_list))

    def scan(self, path, items):
        for index, (kind, value) in enumerate(items):
            if kind == "identifier" and value in UNIT_KEYWORDS:
                rest = [v for k, v in items[index + 1:index + 4] if k == "identifier"]
                rest = [v for v in rest if v not in ("static", "automatic")]
                if not rest:
                    fail(f"{path}: {value} without a name")
                name = rest[0]
                if name in self.units:
                    fail(f"{self.folder}: {name} is declared twice")
                self.units[name] = (value, path)
            elif kind == "directive" and value == "`include":
                fail(f"{path}: `include is not renamed, so the release cannot use it")
            elif kind == "directive" and value == "`define":
                following = [v for k, v in items[index + 1:index + 2] if k == "identifier"]
                if following:
                    self.macros.add(following[0])
            elif kind == "identifier" and KIT_CLOCK_GATE.match(value):
                self.cells.add(value)

    def digest(self):
        hasher = hashlib.sha256()
        for path in self.files:
            hasher.update(path.name.encode() + b"\0" + path.read_bytes())
        return hasher.hexdigest()[:16]

    # write every file with the release's units and macros renamed
    def write(self, prefix, keep, out):
        renamed = {name: prefix + name for name in self.units if name not in keep}
        out.mkdir(parents=True, exist_ok=True)
        written = []
        for path, token_list in self.tokens.items():
            pieces = []
            macro_name_next = False
            for kind, value in token_list:
                if kind == "identifier" and (value in renamed and not macro_name_next):
                    value = renamed[value]
                elif kind == "identifier" and macro_name_next and value in self.macros:
                    value = prefix + value
                elif kind == "directive" and value[1:] in self.macros:
                    value = "`" + prefix + value[1:]
                if kind == "directive":
                    macro_name_next = value in MACRO_DIRECTIVES
                elif kind not in ("space", "comment"):
                    macro_name_next = False
                pieces.append(value)
            target = out / path.name
            target.write_text("".join(pieces))
            written.append(target)

        # Packages first, so that every import finds its package
        package_files = {path.name for kind, path in self.units.values() if kind == "package"}
        written.sort(key=lambda target: (target.name not in package_files, target.name))
        return written, renamed

    def ports(self, top):
        if top not in self.units or self.units[top][0] != "module":
            fail(f"{self.folder} has no module {top}")
        path = self.units[top][1]
        items = [(kind, value) for kind, value in self.tokens[path] if kind != "comment"]
        position = next(i for i, (kind, value) in enumerate(items)
                        if kind == "identifier" and value == top
                        and any(v == "module" for k, v in items[max(0, i - 2):i]))
        position += 1

        # skip the imports and parameters of the header
        def skip_space(i):
            while items[i][0] == "space":
                i += 1
            return i

        def skip_group(i):
            depth = 0
            while True:
                value = items[i][1]
                if value in "([{":
                    depth += 1
                elif value in ")]}":
                    depth -= 1
                    if depth == 0:
                        return i + 1
                i += 1

        position = skip_space(position)
        while True:
            if items[position][1] == "import":
                while items[position][1] != ";":
                    position += 1
                position = skip_space(position + 1)
            elif items[position][1] == "#":
                position = skip_group(skip_space(position + 1))
                position = skip_space(position)
            else:
                break
        if items[position][1] != "(":
            fail(f"{path}: cannot read the port list of {top}")
        end = skip_group(position) - 1
        body = items[position + 1:end]

        # split the list at top-level commas
        declarations = [[]]
        depth = 0
        for kind, value in body:
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            if value == "," and depth == 0:
                declarations.append([])
            else:
                declarations[-1].append((kind, value))

        ports = []
        direction = None
        port_type = "logic"
        for declaration in declarations:
            while declaration and declaration[0][0] == "space":
                declaration.pop(0)
            while declaration and declaration[-1][0] == "space":
                declaration.pop()
            if not declaration:
                fail(f"{path}: empty entry in the port list of {top}")
            if declaration[0][1] in DIRECTIONS:
                direction = declaration[0][1]
                declaration = declaration[1:]
                port_type = None
            elif direction is None:
                fail(f"{path}: {top} does not use an ANSI port list")
            name = declaration[-1][1]
            if declaration[-1][0] != "identifier":
                fail(f"{path}: {top} port '{''.join(v for _, v in declaration)}' is not a scalar or packed vector")
            text = re.sub(r"\s+", " ", "".join(v for _, v in declaration[:-1])).strip()
            text = re.sub(r"\s*\[\s*", " [", re.sub(r"\s*([\]:])\s*", r"\1", text)).strip()
            if port_type is None:
                port_type = text or "logic"
            elif text:
                port_type = text
            words = {value for kind, value in tokens(port_type) if kind == "identifier"}
            if words - TYPE_WORDS:
                fail(f"{path}: port {name} has the type '{port_type}', which the wrapper cannot declare")
            ports.append((name, direction, port_type))
        return ports


def wrapper_text(top, ports, prefixes):
    reference_prefix, candidate_prefix = prefixes
    outputs = [(name, port_type) for name, direction, port_type in ports if direction == "output"]
    clocks = []
    for name, _ in outputs:
        if name not in SAMPLE_CLOCKS:
            fail(f"output {name} has no sampling clock")
        for clock in SAMPLE_CLOCKS[name]:
            if clock not in clocks:
                clocks.append(clock)
    inputs = {name for name, direction, _ in ports if direction == "input"}
    for clock in clocks:
        if clock not in inputs:
            fail(f"the sampling clock {clock} is not an input of {top}")
    if any(direction == "inout" for _, direction, _ in ports):
        fail(f"{top} has an inout port, which the wrapper cannot share")

    lines = [
        f"// Lockstep wrapper of two {top} releases",
        "// Written by scripts/compare_releases.py at build time. Do not edit.",
        "",
        f"module {top} (",
    ]
    for index, (name, direction, port_type) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"  {direction} {port_type} {name}{comma}")
    lines += [");", "", "  // reference outputs"]
    for name, port_type in outputs:
        lines.append(f"  {port_type} reference_{name};")
    lines.append("")

    def instance(module, label, output_prefix):
        block = [f"  {module} u_{label} ("]
        for index, (name, direction, _) in enumerate(ports):
            comma = "," if index < len(ports) - 1 else ""
            net = output_prefix + name if direction == "output" else name
            block.append(f"    .{name}({net}){comma}")
        block.append("  );")
        return block

    lines.append("  // the reference sees the inputs only")
    lines += instance(reference_prefix + top, "reference", "reference_")
    lines.append("")
    lines.append("  // the candidate drives the bench")
    lines += instance(candidate_prefix + top, "candidate", "")
    lines += [
        "",
        "  // comparison state",
        "  int differences = 0;",
    ]
    for clock in clocks:
        lines += [f"  int {clock}_cycles = 0;", f"  int {clock}_compared = 0;"]
    samples = [(name, clock) for name, _ in outputs for clock in SAMPLE_CLOCKS[name]]
    for name, clock in samples:
        lines += [f"  int {name}_{clock}_from = -1;", f"  int {name}_{clock}_differences = 0;"]
    lines += [
        "",
        "  // print the first differences",
        "  task automatic note(string port, string clock, int cycle, string reference, string candidate);",
        "    differences++;",
        f"    if (differences <= {PRINT_LIMIT}) begin",
        '      $display("lockstep: difference %0d in %s at %0.3f ns, %s cycle %0d: reference %s, candidate %s",',
        "               differences, port, $realtime, clock, cycle, reference, candidate);",
        "    end",
        f"    if (differences == {PRINT_LIMIT}) begin",
        '      $display("lockstep: further differences are counted, not printed");',
        "    end",
        "  endtask",
    ]

    # A port is compared from the first edge at which the reference's value is
    # known, which leaves out the X of power-up before the resets act.
    for clock in clocks:
        lines += ["", f"  // compare the {clock} outputs before the edge updates them",
                  f"  always @(posedge {clock}) begin",
                  "    bit compared;",
                  "    compared = 1'b0;",
                  f"    {clock}_cycles++;"]
        for name, sample_clock in samples:
            if sample_clock != clock:
                continue
            origin = f"{name}_{clock}_from"
            lines += [
                f"    if ({origin} < 0 && !$isunknown(reference_{name})) begin",
                f"      {origin} = {clock}_cycles;",
                "    end",
                f"    if ({origin} >= 0) begin",
                "      compared = 1'b1;",
                f"      if ({name} !== reference_{name}) begin",
                f"        {name}_{clock}_differences++;",
                f'        note("{name}", "{clock}", {clock}_cycles, $sformatf("%h", reference_{name}),',
                f'             $sformatf("%h", {name}));',
                "      end",
                "    end",
            ]
        lines += [f"    {clock}_compared += int'(compared);", "  end"]

    # summary at the end of the run
    counts = " and ".join(f"%0d {clock} cycles" for clock in clocks)
    count_arguments = ", ".join(f"{clock}_compared" for clock in clocks)
    lines += ["", "  // report the comparison when the bench finishes", "  final begin"]
    for name, clock in samples:
        lines += [
            f'    $display("lockstep: {name} at {clock}: compared from cycle %0d, %0d differences",',
            f"             {name}_{clock}_from, {name}_{clock}_differences);",
        ]
    lines += [
        f'    $display("lockstep: compared {counts}, %0d differences",',
        f"             {count_arguments}, differences);",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def cell_models(cells):
    lines = ["// Kit clock gate models", "// Written by scripts/compare_releases.py at build time. Do not edit.", ""]
    for cell in sorted(cells):
        lines += [
            f"module {cell} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);",
            "  logic enable;",
            "  always_latch if (!CLK) enable = ENA | SE;",
            "  assign GCLK = CLK & enable;",
            "endmodule",
            "",
        ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the sources that simulate two releases side by side.")
    parser.add_argument("--reference", required=True, help="RTL folder of the reference release")
    parser.add_argument("--candidate", required=True, help="RTL folder of the candidate release")
    parser.add_argument("--bench", required=True, help="bench source, for the packages that it reads")
    parser.add_argument("--top", default="jet_finder")
    parser.add_argument("--out", required=True, help="folder for the renamed sources and the wrapper")
    parser.add_argument("--reference-prefix", default="reference_")
    parser.add_argument("--candidate-prefix", default="candidate_")
    arguments = parser.parse_args()

    reference = Release("reference", arguments.reference)
    candidate = Release("candidate", arguments.candidate)
    out = Path(arguments.out)

    # compare the port lists
    reference_ports = reference.ports(arguments.top)
    candidate_ports = candidate.ports(arguments.top)
    if sorted(reference_ports) != sorted(candidate_ports):
        only_reference = sorted(set(reference_ports) - set(candidate_ports))
        only_candidate = sorted(set(candidate_ports) - set(reference_ports))
        fail(f"the port lists differ: reference only {only_reference}, candidate only {only_candidate}")
    for name, _, _ in reference_ports:
        if name in reference.units or name in candidate.units:
            fail(f"port {name} has the name of a design unit, which the renaming would change")

    # The bench reads the candidate's SRAM counts by package name, so the
    # candidate keeps the names of the packages that the bench refers to.
    bench = code(tokens(Path(arguments.bench).read_text()))
    bench_packages = {value for index, (kind, value) in enumerate(bench[:-2])
                      if kind == "identifier" and bench[index + 1][1] == ":" and bench[index + 2][1] == ":"}
    keep = {name for name in bench_packages if candidate.units.get(name, ("",))[0] == "package"}

    sources = []
    for release, prefix, kept in ((reference, arguments.reference_prefix, set()),
                                  (candidate, arguments.candidate_prefix, keep)):
        written, renamed = release.write(prefix, kept, out / release.label)
        sources += written
        print(f"compare_releases: {release.label} {release.folder}, {len(release.files)} files, "
              f"sha256 {release.digest()}, {len(renamed)} units renamed with {prefix}"
              + (f", kept for the bench: {' '.join(sorted(kept))}" if kept else ""))
        for name in sorted(release.macros):
            print(f"compare_releases: {release.label} macro `{name} renamed")

    cells = reference.cells | candidate.cells
    models = out / "kit_cells.sv"
    models.write_text(cell_models(cells))
    print(f"compare_releases: kit cell models: {' '.join(sorted(cells)) or 'none'}")

    wrapper = out / f"{arguments.top}_lockstep.sv"
    wrapper.write_text(wrapper_text(arguments.top, reference_ports,
                                    (arguments.reference_prefix, arguments.candidate_prefix)))
    outputs = [name for name, direction, _ in reference_ports if direction == "output"]
    print(f"compare_releases: wrapper {wrapper}, {len(reference_ports)} ports, {len(outputs)} outputs compared")

    file_list = out / "sources.f"
    file_list.write_text("".join(f"{path}\n" for path in sources + [models, wrapper]))


if __name__ == "__main__":
    main()
