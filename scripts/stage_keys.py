#!/usr/bin/env python3
# ---------------------------------------------------------------------
# stage_keys.py  Content keys of the build's stages
# ---------------------------------------------------------------------
"""Content keys of the build's stages, in place of file dates.

A stage's key is a hash of the key of the stage before it and of the
content of what the stage reads: its files (a Tcl script with every
project script it sources), its settings, and for the stock flow's
stages the makefiles that the flow reads (config.mk), the flow's
command line and the hook scripts that the flow's settings name for
that stage. A finished stage
keeps its key in OUTPUT.key beside its first output, together with the
list it was made from, so a check can tell what changed.

  check   before a level's stages are made. Each stage whose recorded key
          is the current key, after a kept stage, is kept, and all of its
          outputs are dated now, stage after stage, so that no date rule,
          ours or the stock flow's, remakes it. A stage whose key differs
          or is missing, or an output, is removed with every stage after
          it, and the run restarts there. A level that has outputs but no
          key at all (built before keys) stops the check: adopt keeps it.
  record  after stages were made: writes their keys. --only NAME for a
          stage of our own, --flow for the stock flow's stages that have
          none yet; --failed, after the flow failed, leaves out the last
          of them, which may be incomplete.
  adopt   keys for the outputs there, as they are, without a rebuild.

Usage: stage_keys.py --root DIR --build DIR ACTION [OPTIONS] LEVEL STAGES
where STAGES are, in the order the stages run:
  --stage NAME  a stage of our own, or more for a stock stage of that name
  --out PATH..  its outputs (files or folders), the key beside the first
  --in PATH..   the files it reads
  --set TEXT    a setting it reads
  --after NAME  the stage it follows, if not the one before it
  --flow CMD    the stock flow's stages, CMD being the flow's command line
  --results DIR, --logs DIR  the flow's folders

Files are keyed by content; a path in ROOT or BUILD is written relative
to it, so a moved checkout or a restored build keeps its keys. A file
that a script sources is keyed if it is in ROOT or BUILD; the installed
flow, platform and tools are not keyed.
"""

import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# =====================================================================
# The stock flow's saved stages
# =====================================================================
def hooks(step):
    return [f"PRE_{step}_TCL", f"POST_{step}_TCL"]


# Name, the files it writes (in the results folder, or logs/ for the
# logs folder) and the flow's settings that name files it reads: the
# hooks of its steps and the like. The flow's copies of a stage's
# results (2_floorplan, 3_place, 4_cts) go with the stage they copy.
FLOW_STAGES = [
    ("1_synth", ["1_synth.odb", "1_synth.sdc"], []),
    ("2_1_floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc"],
     hooks("FLOORPLAN") + ["FOOTPRINT_TCL", "FOOTPRINT", "IO_CONSTRAINTS", "FASTROUTE_TCL"]),
    ("2_2_floorplan_macro", ["2_2_floorplan_macro.odb"],
     hooks("MACRO_PLACE") + ["MACRO_PLACEMENT_TCL", "MACRO_PLACEMENT"]),
    ("2_3_floorplan_tapcell", ["2_3_floorplan_tapcell.odb"], hooks("TAPCELL") + ["TAPCELL_TCL"]),
    ("2_4_floorplan_pdn", ["2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
     hooks("PDN") + ["PDN_TCL"]),
    ("3_1_place_gp_skip_io", ["3_1_place_gp_skip_io.odb"], hooks("GLOBAL_PLACE_SKIP_IO")),
    ("3_2_place_iop", ["3_2_place_iop.odb"], hooks("IO_PLACEMENT")),
    ("3_3_place_gp", ["3_3_place_gp.odb"], hooks("GLOBAL_PLACE")),
    ("3_4_place_resized", ["3_4_place_resized.odb"], hooks("RESIZE")),
    ("3_5_place_dp", ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"], hooks("DETAIL_PLACE")),
    ("4_1_cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"], hooks("CTS")),
    ("5_1_grt", ["5_1_grt.odb", "5_1_grt.sdc"], hooks("GLOBAL_ROUTE") + ["FASTROUTE_TCL"]),
    ("5_2_route", ["5_2_route.odb"], hooks("DETAIL_ROUTE")),
    ("5_3_fillcell", ["5_3_fillcell.odb"], hooks("FILLCELL")),
    ("5_route", ["5_route.odb", "5_route.sdc"], []),
    ("6_1_fill", ["6_1_fill.odb", "6_1_fill.sdc"], hooks("DENSITY_FILL")),
    ("6_final", ["6_final.odb", "6_final.sdc", "6_final.def", "6_final.v", "6_final.spef",
                 "logs/6_report.log"], hooks("FINAL_REPORT")),
    ("6_final_gds", ["6_1_merged.gds", "6_final.gds"], ["GDSOAS_FILES"]),
]

# Read by every stage, so keyed from the first on: the makefiles that the
# flow read (config.mk and what it includes), the constraints, the cell
# views and the parasitics per layer
FLOW_GLOBAL = ["MAKEFILE_LIST", "SDC_FILE", "BLOCK_SDC", "ADDITIONAL_LEFS", "LIB_FILES",
               "SLOW_LIB_FILES", "FAST_LIB_FILES", "LAYER_PARASITICS_FILE"]


# =====================================================================
# Stages
# =====================================================================
class Stage:
    def __init__(self, name, after, flow=False):
        self.name = name
        self.after = after      # the stage whose key this one's includes
        self.flow = flow        # one of the stock flow's stages
        self.outputs = []
        self.inputs = []        # files given on the command line
        self.settings = []
        self.reads = []         # the flow's settings naming files it reads

    def key_file(self):
        return Path(str(self.outputs[0]) + ".key")

    def complete(self):
        return all(path.exists() for path in self.outputs)

    def built(self):
        return any(path.exists() for path in self.outputs)


class Level:
    def __init__(self, root, build, args):
        self.root = Path(os.path.abspath(root))
        self.build = Path(os.path.abspath(build))
        self.name = args[0]
        self.stages = []
        self.flow_command = None
        self.flow_settings = None
        self.keys = {}
        self.parse(args[1:])

    # -----------------------------------------------------------------
    # Stage list from the command line
    # -----------------------------------------------------------------
    def add(self, name, flow=False):
        stage = Stage(name, self.stages[-1].name if self.stages else None, flow)
        self.stages.append(stage)
        return stage

    def parse(self, args):
        stage, field, folders = None, None, {}
        words = iter(args)
        for word in words:
            if word == "--stage":
                name = next(words)
                stage = self.find(name) or self.add(name)
                field = None
            elif word == "--flow":
                self.flow_command = next(words)
                for name, outputs, reads in FLOW_STAGES:
                    self.add(name, flow=True).reads = list(reads)
                    folders[name] = outputs
                self.first_flow().reads += FLOW_GLOBAL
                stage, field = None, None
            elif word in ("--results", "--logs"):
                folders[word] = Path(next(words))
                field = None
            elif word == "--set":
                stage.settings.append(next(words))
            elif word == "--after":
                stage.after = next(words)
            elif word in ("--out", "--in"):
                field = stage.outputs if word == "--out" else stage.inputs
            elif field is not None:
                field.append(Path(word))
            else:
                sys.exit(f"stage_keys: {word} belongs to no option")
        # The flow's outputs first, then those a --stage of ours added
        for stage in self.stages:
            if stage.flow:
                stage.outputs = [folders["--logs"] / name[5:] if name.startswith("logs/")
                                 else folders["--results"] / name for name in folders[stage.name]] + stage.outputs

    def find(self, name):
        return next((stage for stage in self.stages if stage.name == name), None)

    def first_flow(self):
        return next((stage for stage in self.stages if stage.flow), None)

    # -----------------------------------------------------------------
    # Paths and settings without the checkout's and the build's places
    # -----------------------------------------------------------------
    def show(self, path):
        for base, label in ((self.build, "$BUILD/"), (self.root, "")):
            if base in path.parents:
                return label + str(path.relative_to(base))
        return str(path)

    def ours(self, path):
        return self.build in path.parents or self.root in path.parents

    def plain(self, text):
        return text.replace(str(self.build), "$BUILD").replace(str(self.root), "$ROOT")

    # -----------------------------------------------------------------
    # The stock flow's settings, as the flow itself reads config.mk
    # -----------------------------------------------------------------
    def flow_value(self, name):
        names = sorted({name for stage in self.stages for name in stage.reads})
        if name not in names:
            return ""
        if self.flow_settings is None:
            command = self.flow_command + " " + " ".join(f"print-{name}" for name in names)
            run = subprocess.run(command, shell=True, capture_output=True, text=True)
            if run.returncode != 0:
                sys.exit(f"stage_keys: the flow's settings could not be read:\n{run.stdout}{run.stderr}")
            self.flow_settings = {}
            for line in run.stdout.splitlines():
                found = re.match(r"([A-Z0-9_]+): ?(.*)$", line)
                if found and found.group(1) in names:
                    self.flow_settings[found.group(1)] = found.group(2).strip()
        return self.flow_settings.get(name, "")

    # -----------------------------------------------------------------
    # Files that a Tcl script sources
    # -----------------------------------------------------------------
    def sourced(self, script):
        found = []
        for line in script.read_text(errors="replace").splitlines():
            match = re.match(r"\s*source\s+(?:-encoding\s+\S+\s+)?(.+?)\s*(;.*)?$", line)
            if not match:
                continue
            word = match.group(1)
            beside = re.fullmatch(r"\[file join \[file dirname \[(?:file normalize \[info script\]|info script)\]\]"
                                  r"\s+([^\[\]$]+)\]", word)
            env = re.fullmatch(r"\$(?:::)?env\((\w+)\)(\S*)", word)
            if beside:
                found.append(script.parent.joinpath(*beside.group(1).split()))
            elif env:
                value = str(self.root) if env.group(1) == "ROOT" else self.flow_value(env.group(1))
                if value:
                    found.append(Path(value + env.group(2)))
            elif not re.search(r"[$\[]", word):
                found.append(Path(word))
            else:
                # A name made at run time: every script in the folder
                found += sorted(script.parent.glob("*.tcl"))
        return found

    def closure(self, files, named):
        """FILES with every file that their Tcl scripts source, those
        that a setting or a script names only if in ROOT or BUILD"""
        seen, order = set(), []
        todo = [(Path(os.path.abspath(path)), path not in named) for path in files]
        while todo:
            path, given = todo.pop(0)
            path = Path(os.path.normpath(path))
            if path in seen or not (given or self.ours(path)) or not path.is_file():
                continue
            seen.add(path)
            order.append(path)
            if path.suffix == ".tcl":
                todo += [(Path(os.path.abspath(found)), False) for found in self.sourced(path)]
        return order

    # -----------------------------------------------------------------
    # Keys
    # -----------------------------------------------------------------
    def listing(self, stage):
        """Lines 'KIND NAME HASH' that the key is the hash of, or None
        when the stage before has no key"""
        lines = []
        if stage.after:
            before = self.recorded(self.find(stage.after))
            if before is None:
                return None
            lines.append(f"after {stage.after} {before[0]}")
        files, named = list(stage.inputs), []
        settings = [(f"settings#{count + 1}", text) for count, text in enumerate(stage.settings)]
        if stage.flow:
            named = [Path(word) for name in stage.reads for word in self.flow_value(name).split()]
            if stage is self.first_flow():
                settings.append(("flow-command", " ".join(self.flow_command.split()[1:])))
        for path in self.closure(files + named, set(named)):
            lines.append(f"file {self.show(path)} {hashlib.sha256(path.read_bytes()).hexdigest()}")
        for path in files:
            if not path.is_file():
                lines.append(f"file {self.show(Path(os.path.abspath(path)))} missing")
        for label, text in settings:
            lines.append(f"set {label} {hashlib.sha256(self.plain(text).encode()).hexdigest()}")
        return lines[:1] + sorted(set(lines[1:])) if stage.after else sorted(set(lines))

    def current(self, stage):
        """The stage's key now with its lines, or None"""
        if stage.name not in self.keys:
            lines = self.listing(stage)
            self.keys[stage.name] = None if lines is None else \
                (hashlib.sha256("\n".join(lines).encode()).hexdigest(), lines)
        return self.keys[stage.name]

    def recorded(self, stage):
        """The key written beside the stage's output with its lines, or None"""
        try:
            text = stage.key_file().read_text().splitlines()
        except OSError:
            return None
        return (text[0], text[1:]) if text else None

    def write(self, stage):
        key = self.current(stage)
        if key is None:
            print(f"stage keys {self.name}: {stage.name} not keyed, since {stage.after} has no key")
            return False
        stage.key_file().write_text("\n".join([key[0]] + key[1]) + "\n")
        return True

    def reason(self, stage, invalid):
        """Why a stage is not kept: '' if it is, None if the stage before it is not"""
        if stage.after in invalid:
            return None
        if not stage.built():
            return "not built"
        missing = [self.show(path) for path in stage.outputs if not path.exists()]
        if missing:
            return "incomplete (no " + ", ".join(missing) + ")"
        was = self.recorded(stage)
        if was is None:
            return "has no key"
        now = self.current(stage)
        if now[0] == was[0]:
            return ""
        old = {tuple(line.split()[:2]): line for line in was[1]}
        new = {tuple(line.split()[:2]): line for line in now[1]}
        changed = [f"key of {name}" if kind == "after" else name
                   for kind, name in sorted(set(old) | set(new)) if old.get((kind, name)) != new.get((kind, name))]
        return "changed: " + ", ".join(changed)


# =====================================================================
# Actions
# =====================================================================
def remove(path):
    if path.is_dir() and not path.is_symlink():
        shutil.rmtree(path)
    elif path.exists() or path.is_symlink():
        path.unlink()


def files_of(path):
    if path.is_dir():
        return [path] + sorted(child for child in path.rglob("*"))
    return [path] if path.exists() else []


def check(level):
    stages = level.stages
    if not any(level.recorded(stage) for stage in stages) and any(stage.built() for stage in stages):
        built = [stage.name for stage in stages if stage.built()]
        sys.exit(f"stage keys {level.name}: {', '.join(built[:3])}{' ...' if len(built) > 3 else ''} "
                 f"built, but no stage has a key (built before stage keys?).\n"
                 f"  'make adopt-keys' keeps these outputs as they are, 'make clean-{level.name}' starts afresh.")
    invalid, kept, removed, first = set(), [], [], None
    for stage in stages:
        why = level.reason(stage, invalid)
        if why == "":
            kept.append(stage)
            continue
        invalid.add(stage.name)
        if why is not None and first is None:
            first = (stage.name, why)
        if stage.built() or stage.key_file().exists():
            removed.append(stage.name)
        for path in stage.outputs + [stage.key_file()]:
            remove(path)
    # Kept outputs dated now, a microsecond apart from stage to stage
    start = time.time_ns() - 1000 * (len(kept) + 1)
    for count, stage in enumerate(kept):
        stamp = start + 1000 * count
        for output in stage.outputs:
            for path in files_of(output):
                os.utime(path, ns=(stamp, stamp), follow_symlinks=False)
    report = f"stage keys {level.name}: "
    if not invalid:
        print(report + f"all {len(stages)} stages kept")
        return
    if kept:
        report += f"{len(kept)} kept ({kept[0].name} .. {kept[-1].name}); "
    report += f"{first[0]} {first[1]}"
    if removed:
        report += f"; removed {removed[0]}" + (f" and {len(removed) - 1} stages after it" if len(removed) > 1 else "")
    print(report)


def record(level, only, flow, failed):
    made = []
    for stage in level.stages:
        if only and stage.name not in only:
            continue
        if flow and (not stage.flow or level.recorded(stage)):
            continue
        if stage.complete():
            made.append(stage)
    if failed and made:
        made.pop()
    written = [stage.name for stage in made if level.write(stage)]
    if written:
        print(f"stage keys {level.name}: recorded {' '.join(written)}")


def adopt(level):
    written = []
    for stage in level.stages:
        if not stage.complete() or not level.write(stage):
            break
        written.append(stage.name)
    left = [stage.name for stage in level.stages if stage.name not in written]
    print(f"stage keys {level.name}: adopted {len(written)} stages as built"
          + (f", not {' '.join(left)}" if left else ""))


def main(argv):
    options = {"--root": ".", "--build": "build"}
    while argv and argv[0] in options:
        options[argv[0]] = argv[1]
        argv = argv[2:]
    action, argv = argv[0], argv[1:]
    only, flow, failed = [], False, False
    while argv and argv[0].startswith("--"):
        if argv[0] == "--only":
            only.append(argv[1])
            argv = argv[2:]
        else:
            flow |= argv[0] == "--flow"
            failed |= argv[0] == "--failed"
            argv = argv[1:]
    level = Level(options["--root"], options["--build"], argv)
    if action == "check":
        check(level)
    elif action == "record":
        record(level, only, flow, failed)
    elif action == "adopt":
        adopt(level)
    else:
        sys.exit(f"stage_keys: no action {action}")


if __name__ == "__main__":
    main(sys.argv[1:])
