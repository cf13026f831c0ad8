# =============================================================================
# netlist_graph.py : flat connectivity of the RTL, a netlist or a database
# =============================================================================

import gzip
import json
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TOP = "jauja_bc"

KIT_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
YOSYS_FLOP = re.compile(r"^\$_(ALDFFE?|DFFE?|DFFSRE?|SDFFC?E?)_[PN01]+_$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CLOCK_PINS = {"CLK", "C"}
SCAN_PINS = {"SI", "SE"}


class Missing(Exception):
    pass


def libraries():
    folder = KIT / "lib" / "NLDM"
    found = []
    for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found += sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
    found += sorted(folder.glob("fakeram_256x*.lib"))
    if len(found) < 17:
        raise Missing(f"the kit's Liberty files are not all under {folder}")
    return found


def power_corner():
    """The corner of sign-off's power check, from the [power] tables of the
    configuration and its includes (sign-off's default is TT), with its
    voltage and temperature as the kit's Liberty gives them."""
    import tomllib
    name = "TT"
    pending = [ROOT / "signoff" / "jauja_bc.toml"]
    while pending:
        config = tomllib.loads(pending.pop().read_text())
        name = config.get("power", {}).get("corner", name)
        included = config.get("include", [])
        pending += [ROOT / path for path in ([included] if isinstance(included, str) else included)]
    libs = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_SIMPLE_LVT_{name}_nldm_*.lib*"))
    if not libs:
        raise Missing(f"no LVT Liberty of the power corner {name}")
    opener = gzip.open if libs[0].suffix == ".gz" else open
    with opener(libs[0], "rt") as stream:
        header = stream.read(20000)
    volts = re.search(r"nom_voltage\s*:\s*([0-9.]+)", header)
    degrees = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", header)
    if not volts or not degrees:
        raise Missing(f"{libs[0]} gives no nominal voltage or temperature")
    return name, f"{name} {float(volts[1]):g} V {float(degrees[1]):g} C"


def run(command, log, seconds, cwd=ROOT):
    if not shutil.which(command[0]):
        raise Missing(f"{command[0]} is not installed")
    try:
        done = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Missing(f"{command[0]} timed out after {seconds} s; see {log}")
    Path(log).write_text(done.stdout)
    if done.returncode != 0:
        raise Missing(f"{command[0]} failed (exit {done.returncode}); see {log}")
    return done.stdout


def database_netlist(odb, out):
    """Write the Verilog netlist of a database with OpenROAD."""
    netlist = out / (odb.stem + ".v")
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(script)], out / "write_netlist.log", 900)
    if not netlist.is_file():
        raise Missing(f"OpenROAD wrote no netlist from {odb}")
    return netlist


def physical_stubs(netlist, out):
    """Empty modules for the taps, fill and decaps that a database's netlist lists."""
    names = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", netlist.read_text(), re.M)))
    stubs = out / "physical_cells.v"
    stubs.write_text("".join(f"(* blackbox *)\nmodule {name} ();\nendmodule\n" for name in names))
    return stubs


def rtl_files():
    design = ROOT / "design.json"
    if not design.is_file():
        raise Missing(f"missing {design}")
    files = [ROOT / name for name in json.loads(design.read_text())["files"]]
    for path in files:
        if not path.is_file():
            raise Missing(f"missing RTL {path}")
    return files


class Graph:
    """Bit-level view of the flat top: cells, drivers and loads of each net bit."""

    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        self.names = {}
        self.ports = module["ports"]
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise Missing(f"the direction of {cell['type']}/{pin} is not known")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if not isinstance(bit, str):
                    self.names.setdefault(bit, []).append(name)

    def is_flop(self, name):
        kind = self.cells[name]["type"]
        return bool(KIT_FLOP.match(kind) or YOSYS_FLOP.match(kind))

    def pins(self, name, direction):
        cell = self.cells[name]
        return {pin: bits for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == direction}

    def output_names(self, name):
        """The cell's own name and the names of the nets that it drives."""
        found = [name]
        for bits in self.pins(name, "output").values():
            for bit in bits:
                found += self.names.get(bit, [])
        return found

    def register(self, name):
        """A readable name: the cell's own, or else that of its output net."""
        return next((found for found in self.output_names(name) if not found.startswith("$")), name)


def load(source, out, stem="flat"):
    """Graph of the RTL (source None), a Verilog netlist or an .odb database."""
    out.mkdir(parents=True, exist_ok=True)
    flat = out / f"{stem}.json"
    flat.unlink(missing_ok=True)
    commands = [f"read_liberty -lib {path}" for path in libraries()]
    if source is None:
        commands += ["read_slang " + " ".join(map(str, rtl_files())) + f" --top {TOP}",
                     f"hierarchy -top {TOP}", "proc", "flatten", "memory", "techmap", "opt_clean"]
        label = "RTL (yosys, generic gates)"
    else:
        source = Path(source).absolute()
        if not source.is_file():
            raise Missing(f"missing {source}")
        label = str(source.relative_to(ROOT) if source.is_relative_to(ROOT) else source)
        if source.suffix == ".odb":
            source = database_netlist(source, out)
        commands += [f"read_verilog {physical_stubs(source, out)}", f"read_verilog {source}", f"hierarchy -check -top {TOP}",
                     "setattr -mod -unset keep_hierarchy", "flatten -noscopeinfo"]
    commands.append(f"write_json {flat}")
    script = out / f"{stem}.ys"
    script.write_text("\n".join(commands) + "\n")
    run(["yosys", "-q", "-l", str(out / f"{stem}.log"), str(script)], out / f"{stem}.out", 1200)
    if not flat.is_file():
        raise Missing(f"yosys wrote no {flat}")
    modules = json.loads(flat.read_text())["modules"]
    if TOP not in modules:
        raise Missing(f"no module {TOP} in {label}")
    return Graph(modules[TOP]), label


# -----------------------------------------------------------------------------
# Simulation models
# -----------------------------------------------------------------------------

def corrected_fakerams(out):
    """Run-time copies of the kit's fakeram models that write the word, not OR it."""
    copies = []
    for name in ("fakeram_256x128", "fakeram_256x64"):
        source = KIT / "verilog" / f"{name}.v"
        if not source.is_file():
            raise Missing(f"missing {source}")
        text, writes = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;",
                               source.read_text())
        # Icarus does not parse the specify block
        text, blocks = re.subn(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)
        if writes != 1 or blocks != 1:
            raise Missing(f"{source} no longer has the OR write and specify block that are corrected")
        copies.append(out / f"{name}.v")
        copies[-1].write_text(text)
    return copies


def cell_models(out):
    """The project's own sequential models, and the kit's RVT models renamed for every other cell."""
    own = ROOT / "scripts" / "cell_models.v"
    if not own.is_file():
        raise Missing(f"missing {own}")
    defined = set(re.findall(r"^`JBC_\w+\((\w+)\)", own.read_text(), re.M))
    copies = [own]
    sources = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise Missing(f"no cell models under {KIT / 'verilog' / 'stdcell'}")
    for source in sources:
        for flavour in ("R", "L", "SL"):
            text = source.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            text = re.sub(r"\nmodule (\w+)\b.*?\nendmodule",
                          lambda module: "\n" if module[1] in defined else module[0], text, flags=re.S)
            copies.append(out / f"{source.stem}_{flavour}.v")
            copies[-1].write_text(text)
    return copies


def flat_netlist(source, out):
    """The netlist flattened by Yosys, kit cells kept as instances."""
    flat = out / "flat.v"
    flat.unlink(missing_ok=True)
    commands = [f"read_liberty -lib {path}" for path in libraries()]
    commands += [f"read_verilog {physical_stubs(Path(source), out)}", f"read_verilog {source}",
                 f"hierarchy -check -top {TOP}", "setattr -mod -unset keep_hierarchy", "flatten -noscopeinfo",
                 f"write_verilog -noattr {flat}"]
    script = out / "flat_netlist.ys"
    script.write_text("\n".join(commands) + "\n")
    run(["yosys", "-q", "-l", str(out / "flat_netlist.log"), str(script)], out / "flat_netlist.out", 1200)
    if not flat.is_file():
        raise Missing(f"yosys wrote no {flat}")
    return flat
