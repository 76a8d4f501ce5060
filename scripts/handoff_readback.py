#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

MODES = ("func", "shift", "mbist")
# sign-off corner, view corner, parasitics (the kit has one set of extraction rules: TT reads the slow SPEF)
CORNERS = (("SS", "slow", "slow"), ("TT", "typical", "slow"), ("FF", "fast", "fast"))
LIBERTY_CORNERS = ("slow", "typical", "fast")
# grade in MHz and the start of its constraint files; shift has one file a corner for both grades
GRADES = (("850", "buea_pfe"), ("950", "buea_pfe_950"))
SHARED_MODES = ("shift",)
TOLERANCE_PS = 0.5
TIMEOUT_S = 1800


def sdc_name(prefix, mode, view):
    return f"buea_pfe_{mode}_{view}.sdc" if mode in SHARED_MODES else f"{prefix}_{mode}_{view}.sdc"


SDC_FILES = sorted({sdc_name(prefix, mode, view) for _, prefix in GRADES for mode in MODES for view in LIBERTY_CORNERS})
VIEWS = ["buea_pfe.gds", "buea_pfe.v", "buea_pfe.pg.v", "buea_pfe.slow.spef", "buea_pfe.fast.spef",
         "buea_pfe.lef", "buea_pfe_pins.txt", "buea_pfe_scan.txt", "buea_pfe_bist.txt", "buea_pfe_spares.txt",
         "buea_pfe_clock.txt"] \
    + [f"buea_pfe_{corner}.lib" for corner in LIBERTY_CORNERS] + SDC_FILES

failures = []


def say(message):
    print(f"readback: {message}", flush=True)


def check(ok, message):
    say(f"{'ok  ' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)
    return ok


def finish():
    if failures:
        print(f"READBACK FAIL ({len(failures)} failed)")
        sys.exit(1)
    print("READBACK PASS")
    sys.exit(0)


def run(tool, script, log):
    command = [tool, "-no_init", "-threads", "1", "-exit", script] if tool == "openroad" else [tool, "-no_init", "-no_splash", "-exit", script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"{tool} ran past {TIMEOUT_S} s"
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "READBACK SCRIPT END" not in text:
        errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
        return None, f"{tool} stopped (code {result.returncode}, log {log}): {errors[0] if errors else text[-300:].strip()}"
    return text, None


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


# Sessions
LAYOUT_SESSION = """
foreach lef [list {tech_lef} {lefs} {block_lef}] {{ read_lef $lef }}
foreach lib [list {libs}] {{ read_liberty $lib }}
foreach corner {{{corners}}} {{ read_liberty {views}/buea_pfe_$corner.lib }}
read_verilog {views}/buea_pfe.v
link_design buea_pfe
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {{ puts "PORT [$bterm getName] [string tolower [$bterm getIoType]]" }}
set masters {{}}
foreach inst [$block getInsts] {{ dict incr masters [[$inst getMaster] getName] }}
dict for {{name count}} $masters {{ puts "MASTER $name $count [llength [get_lib_cells -quiet */$name]]" }}
set master [[ord::get_db] findMaster buea_pfe]
puts "ABSTRACT [$master getType] [expr {{[$master getWidth] / 1000.0}}] [expr {{[$master getHeight] / 1000.0}}]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "LEFPIN [$mterm getName] [string tolower [$mterm getIoType]] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  set layer [expr {{[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}}]
  puts "OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach corner {{{corners}}} {{
  foreach port [get_lib_pins buea_pfe_$corner/buea_pfe/*] {{
    puts "LIBPIN $corner [get_name $port] [get_property $port direction]"
  }}
}}
puts "READBACK SCRIPT END"
"""

POWER_SESSION = """
foreach lef [list {tech_lef} {lefs}] {{ read_lef $lef }}
read_verilog {views}/buea_pfe.pg.v
link_design buea_pfe
set block [ord::get_db_block]
puts "INSTANCES [llength [$block getInsts]]"
foreach name {{VDD VSS}} {{
  set bterm [$block findBTerm $name]
  set net [$block findNet $name]
  puts "SUPPLY $name [expr {{$bterm ne "NULL"}}] [expr {{$net eq "NULL" ? 0 : [llength [$net getITerms]]}}]"
}}
set open 0
foreach inst [$block getInsts] {{
  foreach iterm [$inst getITerms] {{
    if {{[$iterm getSigType] in {{POWER GROUND}} && [$iterm getNet] eq "NULL"}} {{ incr open }}
  }}
}}
puts "OPEN_SUPPLY_PINS $open"
puts "READBACK SCRIPT END"
"""

TIMING_SESSION = """
foreach lib [list {libs}] {{ read_liberty $lib }}
read_verilog {views}/buea_pfe.v
link_design buea_pfe
puts "STEP constraints"
read_sdc {views}/{sdc}
puts "STEP parasitics"
read_spef {views}/buea_pfe.{spef}.spef
puts "STEP timing"
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {{
  set name [string trim $line]
  if {{$name eq "" || [string match Found* $name]}} {{ continue }}
  set pin [get_pins -quiet $name]
  set net [expr {{$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}}]
  set loads [expr {{$net eq "" ? 1 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}}]
  if {{$loads > 0}} {{ incr loaded; puts "UNANNOTATED $name" }}
}}
puts "ANNOTATION [lindex [regexp -inline {{Found (\d+) unannotated}} $annotation] 1] $loaded"
puts "SLACK setup [expr {{[sta::worst_slack_cmd max] * 1e12}}]"
puts "SLACK hold [expr {{[sta::worst_slack_cmd min] * 1e12}}]"
report_checks -path_delay max -digits 1 -format end
report_checks -path_delay min -digits 1 -format end
puts "READBACK SCRIPT END"
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def read_pin_list(path):
    pins = {}
    notch = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"# outline \S+ x \S+ um, notch from \(([\d.]+), ([\d.]+)\)", line)
            if match:
                notch = (float(match.group(1)), float(match.group(2)))
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                check(False, f"{path}:{number}: line not understood")
                continue
            edge, position, name, direction, layer, x, y = fields
            pins[name] = (edge, int(position), direction, layer, float(x), float(y))
    return pins, notch


def check_layout(options, work):
    say("reading the abstract, the Liberty views and the netlist in one OpenROAD session")
    script = os.path.join(work, "layout.tcl")
    with open(script, "w") as handle:
        handle.write(LAYOUT_SESSION.format(tech_lef=options.tech_lef, lefs=tcl_list(options.lef.split()),
                                           block_lef=os.path.join(options.views, "buea_pfe.lef"),
                                           libs=tcl_list(options.slow_libs.split()),
                                           corners=" ".join(LIBERTY_CORNERS), views=options.views))
    text, error = run("openroad", script, os.path.join(work, "layout.log"))
    if not check(text is not None, f"layout session: {error or 'read'}"):
        return
    unread = [line for line in text.splitlines() if re.match(r"\[(ERROR|WARNING) (ORD|ODB|STA)-\d+\]", line)
              and "STA-1212" not in line]
    check(not unread, f"layout session: {len(unread)} errors or warnings after the kit's own{': ' + unread[0] if unread else ''}")

    ports = {}
    masters = {}
    lef_pins = {}
    obstructions = []
    lib_pins = {corner: {} for corner in LIBERTY_CORNERS}
    abstract = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PORT" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "MASTER" and len(fields) == 4:
            masters[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "ABSTRACT":
            abstract = fields[1:]
        elif fields[0] == "LEFPIN" and len(fields) == 9:
            lef_pins.setdefault(fields[1], []).append((fields[2], fields[3], fields[4], *map(int, fields[5:9])))
        elif fields[0] == "OBS" and len(fields) == 6:
            obstructions.append((fields[1], *map(int, fields[2:6])))
        elif fields[0] == "LIBPIN" and len(fields) == 4:
            lib_pins[fields[1]][fields[2]] = fields[3]

    # netlist against the kit
    unlinked = sorted(name for name, (count, views) in masters.items() if views == 0)
    check(sum(count for count, views in masters.values()) > 0 and not unlinked,
          f"netlist: {sum(count for count, _ in masters.values())} instances of {len(masters)} cells, "
          f"{len(unlinked)} without a Liberty view {unlinked[:5]}")

    # abstract against the netlist
    check(abstract is not None and abstract[0] == "BLOCK", f"abstract: class {abstract and abstract[0]}, "
          f"{abstract and abstract[1]} x {abstract and abstract[2]} um")
    signal_pins = {name: shapes for name, shapes in lef_pins.items() if shapes[0][1] not in ("POWER", "GROUND")}
    check(set(signal_pins) == set(ports), f"abstract: {len(signal_pins)} signal pins, netlist {len(ports)} ports"
          f"{'' if set(signal_pins) == set(ports) else ', differing ' + str(sorted(set(signal_pins) ^ set(ports))[:5])}")
    directions = [name for name in ports if name in signal_pins and signal_pins[name][0][0] != ports[name]]
    check(not directions, f"abstract: pin directions as the netlist's {directions[:5]}")
    for supply in ("VDD", "VSS"):
        shapes = lef_pins.get(supply, [])
        check(shapes and all(shape[2] == "M9" for shape in shapes),
              f"abstract: {supply} has {len(shapes)} shapes, all on M9")

    # pin list against the abstract
    pins, notch = read_pin_list(os.path.join(options.views, "buea_pfe_pins.txt"))
    misplaced = []
    for name, (edge, position, direction, layer, x, y) in pins.items():
        shapes = signal_pins.get(name, [])
        if len(shapes) != 1 or shapes[0][2] != layer \
                or abs((shapes[0][3] + shapes[0][5]) / 2000 - x) > 0.001 or abs((shapes[0][4] + shapes[0][6]) / 2000 - y) > 0.001:
            misplaced.append(name)
    check(len(pins) == len(ports) and not misplaced,
          f"pin list: {len(pins)} pins, {len(misplaced)} not where the abstract has them {misplaced[:5]}")

    # notch free on every layer
    if check(notch is not None, f"pin list: notch from {notch}"):
        notch_x, notch_y = int(round(notch[0] * 1000)), int(round(notch[1] * 1000))
        inside = [shape for shape in obstructions if shape[3] > notch_x and shape[4] > notch_y]
        inside += [name for name, shapes in lef_pins.items() for shape in shapes if shape[5] > notch_x and shape[6] > notch_y]
        layers = sorted({shape[0] for shape in obstructions})
        check(not inside, f"abstract: obstructions on {len(layers)} layers, {len(inside)} shapes in the notch")

    # Liberty views against the netlist
    supplies = {name for name, shapes in lef_pins.items() if shapes[0][1] in ("POWER", "GROUND")}
    for corner in LIBERTY_CORNERS:
        bused = {re.sub(r"\[\d+\]$", "", name) for name in ports}
        named = set(lib_pins[corner]) - supplies
        missing = sorted(name for name in ports if name not in named and re.sub(r"\[\d+\]$", "", name) not in named)
        extra = sorted(name for name in named if name not in ports and name not in bused)
        wrong = [name for name, direction in lib_pins[corner].items() if name in ports and ports[name] != direction]
        check(named and not missing and not extra and not wrong,
              f"liberty {corner}: {len(named)} pins, {len(missing)} ports missing {missing[:3]}, "
              f"{len(extra)} unknown {extra[:3]}, {len(wrong)} with another direction {wrong[:3]}")


def check_power_netlist(options, work):
    say("reading the netlist with supply pins in a second OpenROAD session")
    script = os.path.join(work, "power.tcl")
    with open(script, "w") as handle:
        handle.write(POWER_SESSION.format(tech_lef=options.tech_lef, lefs=tcl_list(options.lef.split()),
                                          views=options.views))
    text, error = run("openroad", script, os.path.join(work, "power.log"))
    if not check(text is not None, f"power netlist session: {error or 'read'}"):
        return
    instances = int(re.search(r"^INSTANCES (\d+)", text, re.M).group(1))
    for supply in ("VDD", "VSS"):
        match = re.search(rf"^SUPPLY {supply} (\d) (\d+)", text, re.M)
        check(match and match.group(1) == "1" and int(match.group(2)) == instances,
              f"power netlist: {supply} is a port and reaches {match and match.group(2)} of {instances} instances")
    open_pins = int(re.search(r"^OPEN_SUPPLY_PINS (\d+)", text, re.M).group(1))
    check(open_pins == 0, f"power netlist: {open_pins} supply pins left open")


def time_file(options, work, sdc, corner, view, spef):
    stem = os.path.splitext(sdc)[0]
    script = os.path.join(work, f"sta_{stem}_{corner}.tcl")
    libs = {"slow": options.slow_libs, "typical": options.typical_libs, "fast": options.fast_libs}[view]
    with open(script, "w") as handle:
        handle.write(TIMING_SESSION.format(libs=tcl_list(libs.split()), views=options.views, sdc=sdc, spef=spef))
    log = os.path.join(work, f"sta_{stem}_{corner}.log")
    text, error = run("sta", script, log)
    if text is None:
        return sdc, corner, None, error
    # names that match nothing or parasitics that do not fit the netlist
    after = text.split("STEP constraints", 1)[-1].split("STEP timing", 1)[0]
    complaints = [line for line in after.splitlines() if re.match(r"(Warning|Error)", line)]
    if complaints:
        return sdc, corner, None, f"{len(complaints)} warnings reading the SDC or SPEF, first: {complaints[0]}"
    # drivers without parasitics are allowed only where nothing loads them (unread inputs, dummy clock loads)
    annotation = re.search(r"^ANNOTATION (\d+) (\d+)", text, re.M)
    if not annotation or int(annotation.group(2)) != 0:
        return sdc, corner, None, f"parasitic annotation: {annotation.group(2) + ' loaded drivers unannotated' if annotation else 'no report'}"
    slacks = dict(re.findall(r"^SLACK (setup|hold) (\S+)", text, re.M))
    if set(slacks) != {"setup", "hold"}:
        return sdc, corner, None, f"no slack in {log}"
    return sdc, corner, {side: float(value) for side, value in slacks.items()}, None


def clk_period(path):
    with open(path) as handle:
        periods = re.findall(r"^create_clock -name clk -period (\S+)", handle.read(), re.M)
    return float(periods[0]) if len(periods) == 1 else None


def judged_databases(signoff, report):
    # A run on a build folder inside the project lists the database among its inputs. Elsewhere the
    # report leaves it out, and the layout that sign-off wrote back from it stands in; that copy
    # equals the database byte for byte only when sign-off renamed nothing, so a rename fails here.
    judged = [digest for path, digest in report.get("inputs", {}).items() if path.endswith("backend/final.odb")]
    if judged:
        return judged, "its inputs"
    exported = os.path.join(signoff, "layout", "final.odb")
    if os.path.isfile(exported):
        return [sha256(exported)], f"its layout {exported}"
    return [], "no database"


def load_signoff(options, grade, folder, digest):
    report_path = os.path.join(folder, "report.json")
    if not check(os.path.isfile(report_path), f"{grade} MHz: sign-off report {report_path}"):
        return None
    with open(report_path) as handle:
        report = json.load(handle)
    judged, source = judged_databases(folder, report)
    if not check(judged == [digest], f"{grade} MHz: sign-off run {folder} judged {options.database} "
                                     f"(sha256 {digest[:12]}, {source} {', '.join(value[:12] for value in judged)})"):
        return None
    return report.get("figures", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--database", required=True, help="final database the views were written from")
    parser.add_argument("--signoff", required=True, action="append", metavar="GRADE=FOLDER",
                        help="each grade's sign-off output folder with report.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="cell and macro LEFs")
    parser.add_argument("--slow-libs", required=True, help="kit and macro Liberty at SS")
    parser.add_argument("--typical-libs", required=True, help="kit and macro Liberty at TT")
    parser.add_argument("--fast-libs", required=True, help="kit and macro Liberty at FF")
    options = parser.parse_args()
    options.views = os.path.abspath(options.views)
    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)

    # views, tools and inputs present
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            check(False, f"{tool} not found")
    missing = [name for name in VIEWS if not os.path.isfile(os.path.join(options.views, name))
               or os.path.getsize(os.path.join(options.views, name)) == 0]
    check(not missing, f"{len(VIEWS) - len(missing)} of {len(VIEWS)} views present{', missing ' + ', '.join(missing) if missing else ''}")
    inputs = [options.tech_lef, options.database, *options.lef.split(), *options.slow_libs.split(),
              *options.typical_libs.split(), *options.fast_libs.split()]
    absent = [path for path in inputs if not os.path.isfile(path)]
    check(not absent, f"kit files and database present{', missing ' + ', '.join(absent) if absent else ''}")

    # one sign-off run for each grade
    folders = {}
    for entry in options.signoff:
        grade, _, folder = entry.partition("=")
        check(grade not in folders and folder != "", f"sign-off run {entry} given as GRADE=FOLDER, once a grade")
        folders[grade] = os.path.abspath(folder)
    grades = [grade for grade, _ in GRADES]
    check(sorted(folders) == sorted(grades), f"sign-off runs for {', '.join(sorted(folders))} MHz, "
                                             f"needed for {', '.join(grades)} MHz")
    if failures:
        finish()

    # sign-off figures, taken only from runs on the same database
    digest = sha256(options.database)
    figures = {grade: load_signoff(options, grade, folders[grade], digest) for grade in grades}
    if failures:
        finish()

    # each grade's files and its sign-off run at the grade's clock
    # A grade's period is its frequency's cut to whole picoseconds, so 1 ps is allowed.
    for grade, prefix in GRADES:
        run_period = figures[grade].get("period_clk_ns")
        for name in sorted({sdc_name(prefix, mode, view) for mode in MODES if mode not in SHARED_MODES
                            for view in LIBERTY_CORNERS}):
            period = clk_period(os.path.join(options.views, name))
            check(period is not None and run_period is not None and abs(period - run_period * 1000) < 0.01
                  and abs(period - 1e6 / int(grade)) < 1,
                  f"{grade} MHz: {name} has clk at {period} ps, sign-off run {folders[grade]} at "
                  f"{run_period and run_period * 1000} ps, the grade's period is {1e6 / int(grade):.1f} ps")

    check_layout(options, work)
    check_power_netlist(options, work)

    # time every file at its corner from the views alone
    # The shift files serve both grades, so each is timed once and compared with both runs.
    jobs = sorted({(sdc_name(prefix, mode, view), corner, view, spef)
                   for _, prefix in GRADES for mode in MODES for corner, view, spef in CORNERS})
    say(f"timing {len(jobs)} constraint files at their corners in sta, {options.jobs} sessions at a time")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for sdc, corner, slacks, error in pool.map(lambda job: time_file(options, work, *job), jobs):
            say(f"timed {sdc} at {corner}" + (f": {error}" if error else ""))
            results[(sdc, corner)] = (slacks, error)

    # compare each grade with its own sign-off run
    print(f"{'grade':<7} {'mode':<6} {'corner':<6} {'constraints':<31} {'setup ps':>9} {'sign-off':>9} "
          f"{'hold ps':>9} {'sign-off':>9}")
    for grade, prefix in GRADES:
        for mode in MODES:
            for corner, view, _ in CORNERS:
                sdc = sdc_name(prefix, mode, view)
                label = f"{grade} MHz {mode} {corner}"
                slacks, error = results[(sdc, corner)]
                if slacks is None:
                    check(False, f"{label}: {error}")
                    continue
                reference = {side: figures[grade].get(f"{side}_slack_{mode}_{corner}_ns") for side in ("setup", "hold")}
                if None in reference.values():
                    check(False, f"{label}: sign-off report has no slack figures")
                    continue
                reference = {side: value * 1000 for side, value in reference.items()}
                print(f"{grade:<7} {mode:<6} {corner:<6} {sdc:<31} {slacks['setup']:9.1f} {reference['setup']:9.1f} "
                      f"{slacks['hold']:9.1f} {reference['hold']:9.1f}", flush=True)
                for side in ("setup", "hold"):
                    gap = slacks[side] - reference[side]
                    check(abs(gap) <= TOLERANCE_PS, f"{label} {side}: {slacks[side]:.1f} ps from {sdc} against "
                                                    f"sign-off's {reference[side]:.1f} ps ({gap:+.1f}, limit {TOLERANCE_PS:.1f})")
    finish()


if __name__ == "__main__":
    main()
