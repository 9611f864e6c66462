#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py
# Flat timing of the top with every slice copy
# -----------------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNER_LIBRARIES = {"slow": "LIBS_SS", "fast": "LIBS_FF", "typical": "LIBS_TT"}
MAX_JOBS = 4

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


# -----------------------------------------------------------------------------
# Session script
# -----------------------------------------------------------------------------

# The session converts every time from seconds to ps itself, so that the
# report does not depend on the time unit of the first Liberty file read.
SESSION_BODY = r"""
proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }
proc ui_seconds {value} { return [sta::time_ui_sta $value] }
proc elapsed {} { return [expr {[clock seconds] - $::started}] }
set started [clock seconds]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach file $liberty_files { read_liberty $file }
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top_module
puts "flat: linked after [elapsed] s"

set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block_module} { lappend instances [get_full_name $cell] }
}
if {![llength $instances]} { error "$top_module holds no instance of $block_module" }
set instances [lsort -dictionary $instances]

read_spef $top_spef
foreach instance $instances { read_spef -path $instance $block_spef }
puts "flat: parasitics read after [elapsed] s"

set ::clock_tree_built 1
read_sdc $sdc_file
foreach {pattern pin} $gate_pins {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
        set_case_analysis 0 [get_pins [get_full_name $cell]/$pin]
    }
}
puts "flat: constraints read after [elapsed] s"

set report [open $report_file w]
set paths [open $paths_file w]
puts $report "flat_timing $mode $corner $top_module"
puts $report "instances $instances"

proc capture {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

# Level of a pin: the slice copy whose name prefixes it, or the top
proc level {pin} {
    set name [get_full_name $pin]
    foreach instance $::instances {
        if {[string first "$instance/" $name] == 0} { return $instance }
    }
    return top
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

foreach {check side limit} [list setup max $setup_limit hold min $hold_limit] {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
        puts $report "$check wns none tns 0.00 violations 0"
        continue
    }
    set total [sta::total_negative_slack_cmd $side]
    set below [sta::time_sta_ui [expr {$limit * 1e-12 - 1e-15}]]
    set failing [find_timing_paths -path_delay $side -slack_max $below \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    puts $report "$check wns [ps $worst] tns [ps $total] violations [llength $failing]"

    if {![llength $failing]} {
        set failing [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
    set end [lindex $failing 0]
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set levels "[level $start] [level $stop]"
    puts $report "worst $check [ps [$end slack]] $levels [get_full_name $start] [get_full_name $stop]"
    puts $paths "\nWorst $check path"
    puts $paths [capture {report_checks -through $start -to $stop -path_delay $side \
                              -format full_clock_expanded -fields {slew cap} -digits 1}]
}
puts "flat: slack after [elapsed] s"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A driver without loads is not extracted, so it is counted apart. A driver
# whose name does not resolve counts as loaded.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { return 1 }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return 0 }
    if {[llength [get_ports -quiet -of_objects $net]]} { return 1 }
    foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $pin} { return 1 }
    }
    return 0
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
puts $paths "Parasitic annotation\n$annotation"
set kind ""
set unannotated {}
set unloaded 0
set partial [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set kind unannotated
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
        set kind partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        set driver [string trim $name]
        if {$kind eq "unannotated"} {
            if {[has_load $driver]} { lappend unannotated $driver } else { incr unloaded }
        } elseif {$kind eq "partial"} {
            dict set partial $driver 0
        }
    } elseif {$kind eq "partial" && [regexp {^  \S} $line]} {
        dict incr partial $driver
    }
}
puts $report "parasitics unannotated [llength $unannotated] partial [dict size $partial] unloaded $unloaded"
foreach driver $unannotated { puts $report "net unannotated $driver 0" }
dict for {driver missing} $partial { puts $report "net partial $driver $missing" }
puts "flat: parasitics counted after [elapsed] s"

# -----------------------------------------------------------------------------
# Paths across levels
# -----------------------------------------------------------------------------

# Every path between levels passes a pin of a slice copy. Each copy's inputs
# and outputs are searched apart, so that the worst path into and out of
# every copy is exact. A path that leaves a copy and returns to it stays
# within one level and is dropped.
foreach {check side} {setup max hold min} {
    set crossing [dict create]
    foreach instance $instances {
        foreach {way direction} {into input out_of output} {
            set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
            set worst ""
            if {[llength $pins]} {
                foreach end [find_timing_paths -through $pins -path_delay $side \
                                 -group_path_count $search_count -endpoint_path_count 1 -sort_by_slack] {
                    set start [get_property $end startpoint]
                    set stop [get_property $end endpoint]
                    set from [level $start]
                    set to [level $stop]
                    if {$from eq $to} continue
                    set slack [$end slack]
                    dict set crossing "[get_full_name $start] [get_full_name $stop]" \
                        [list $slack $from $to $start $stop]
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack [expr {$way eq "into" ? $from : $to}]]
                    }
                }
            }
            if {$worst eq ""} {
                puts $report "direction $check $way $instance none"
            } else {
                puts $report "direction $check $way $instance [ps [lindex $worst 0]] [lindex $worst 1]"
            }
        }
    }

    set found [lsort -real -index 0 [dict values $crossing]]
    if {![llength $found]} { puts $report "path $check none" }
    puts $paths "\nWorst $check paths across levels"
    foreach item [lrange $found 0 [expr {$path_count - 1}]] {
        lassign $item slack from to start stop
        puts $report "path $check [ps $slack] $from $to [get_full_name $start] [get_full_name $stop]"
        puts $paths [capture {report_checks -through $start -to $stop -path_delay $side \
                                  -format full_clock_expanded -fields {slew cap} -digits 1}]
    }
}
puts "flat: boundary paths after [elapsed] s"

# -----------------------------------------------------------------------------
# Clock insertion
# -----------------------------------------------------------------------------

# The latency of a sink is the mean of its early and late arrival of the
# rising edge, counted from the clock's own rising edge.
set rise_time [dict create]
foreach clock [all_clocks] { dict set rise_time [get_name $clock] [lindex [$clock waveform] 0] }

set latencies [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![llength $clocks] || [string match -nocase *inf* "$early $late"]} {
        lappend unclocked $pin
        continue
    }
    set middle [expr {([ui_seconds $early] + [ui_seconds $late]) / 2.0}]
    set group [level $pin]
    foreach clock $clocks {
        set name [get_name $clock]
        set latency [expr {$middle - [dict get $rise_time $name]}]
        dict lappend latencies "$name flat" $latency
        dict lappend latencies "$name $group" $latency
    }
}
foreach clock [lsort [dict keys $rise_time]] {
    if {![dict exists $latencies "$clock flat"]} {
        puts $report "insertion $clock flat 0 none none none none"
        continue
    }
    foreach group [concat flat top $instances] {
        if {![dict exists $latencies "$clock $group"]} continue
        set values [dict get $latencies "$clock $group"]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set figures "[ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]"
        puts $report "insertion $clock $group [llength $values] $figures"
    }
}
# The first cell ahead of a pin on its clock path that is no buffer or
# inverter, which is where the edge was lost
proc clock_source_cell {pin} {
    for {set step 0} {$step < 100} {incr step} {
        set driver [get_pins -quiet -filter "direction == output" -of_objects [get_nets -quiet -of_objects $pin]]
        if {[llength $driver] != 1} { return port }
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -quiet -of_objects $cell]
        if {![llength $master] || !([get_property $master is_buffer] || [get_property $master is_inverter])} {
            return [get_full_name $cell]
        }
        set pin [get_pins -quiet -filter "direction == input" -of_objects $cell]
        if {[llength $pin] != 1} { return [get_full_name $cell] }
    }
    return unknown
}

puts $report "unclocked [llength $unclocked]"
foreach pin [lrange $unclocked 0 9] {
    puts $report "unclocked_pin [get_full_name $pin] [clock_source_cell $pin]"
}

puts $paths "\nClock latency"
puts $paths [capture {report_clock_latency -include_internal_latency -digits 1}]
foreach {check flag} {setup -setup hold -hold} {
    set text [capture {report_clock_skew $flag -include_internal_latency -digits 2}]
    puts $paths "\nClock skew, $check\n$text"
    set skew [dict create]
    set clock ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value] && $clock ne ""} {
            dict set skew $clock [ps [ui_seconds $value]]
        }
    }
    foreach clock [lsort [dict keys $rise_time]] {
        set value [expr {[dict exists $skew $clock] ? [dict get $skew $clock] : "none"}]
        puts $report "skew $clock $check $value"
    }
}
puts "flat: clocks after [elapsed] s"

puts $report "seconds [elapsed]"
puts $report "end"
close $report
close $paths
"""


def tcl_word(text):
    text = str(text)
    if any(character in text for character in "{}\\\n"):
        raise ValueError(f"cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def session_script(session, arguments):
    settings = {
        "liberty_files": " ".join(tcl_word(path) for path in session["libraries"]),
        "block_netlist": tcl_word(session["slice_netlist"]),
        "top_netlist": tcl_word(session["top_netlist"]),
        "top_module": tcl_word(arguments.top),
        "block_module": tcl_word(arguments.block),
        "top_spef": tcl_word(session["top_spef"]),
        "block_spef": tcl_word(session["slice_spef"]),
        "sdc_file": tcl_word(session["sdc"]),
        "gate_pins": "[list " + " ".join(tcl_word(word) for pair in session["gate_pins"] for word in pair) + "]",
        "report_file": tcl_word(session["report"]),
        "paths_file": tcl_word(session["paths"]),
        "mode": tcl_word(session["mode"]),
        "corner": tcl_word(session["corner"]),
        "setup_limit": arguments.setup_slack,
        "hold_limit": arguments.hold_slack,
        "path_count": arguments.paths,
        "search_count": max(20, 4 * arguments.paths),
    }
    lines = [f"set {name} [list {value}]" if name == "liberty_files" else f"set {name} {value}"
             for name, value in settings.items()]
    return "\n".join(lines) + "\n" + SESSION_BODY


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?"
REPORT_LINES = {
    "header": re.compile(r"^flat_timing (\S+) (\S+) (\S+)$"),
    "instances": re.compile(r"^instances((?: \S+)+)$"),
    "slack": re.compile(rf"^(setup|hold) wns ({NUMBER}|none) tns ({NUMBER}) violations (\d+)$"),
    "parasitics": re.compile(r"^parasitics unannotated (\d+) partial (\d+) unloaded (\d+)$"),
    "net": re.compile(r"^net (unannotated|partial) (\S+) (\d+)$"),
    "path": re.compile(rf"^path (setup|hold) (?:none|({NUMBER}) (\S+) (\S+) (\S+) (\S+))$"),
    "direction": re.compile(rf"^direction (setup|hold) (into|out_of) (\S+) (?:none|({NUMBER}) (\S+))$"),
    "worst": re.compile(rf"^worst (setup|hold) ({NUMBER}) (\S+) (\S+) (\S+) (\S+)$"),
    "insertion": re.compile(rf"^insertion (\S+) (\S+) (\d+) ({NUMBER}|none) ({NUMBER}|none) "
                            rf"({NUMBER}|none) ({NUMBER}|none)$"),
    "unclocked": re.compile(r"^unclocked (\d+)$"),
    "unclocked_pin": re.compile(r"^unclocked_pin (\S+) (\S+)$"),
    "skew": re.compile(rf"^skew (\S+) (setup|hold) ({NUMBER}|none)$"),
    "seconds": re.compile(r"^seconds (\d+)$"),
    "end": re.compile(r"^end$"),
}
REQUIRED = ("header", "instances", "parasitics", "insertion", "unclocked", "end")


def number(text):
    return None if text in (None, "none") else float(text)


def read_report(text):
    """Report lines by kind, and the lines that could not be parsed."""
    found = {kind: [] for kind in REPORT_LINES}
    unparsed = []
    for index, line in enumerate(text.splitlines(), 1):
        for kind, pattern in REPORT_LINES.items():
            match = pattern.match(line)
            if match:
                found[kind].append(match.groups())
                break
        else:
            unparsed.append((index, line))
    return found, unparsed


def missing_sections(found):
    missing = [kind for kind in REQUIRED if not found[kind]]
    for analysis in ("setup", "hold"):
        if not any(entry[0] == analysis for entry in found["slack"]):
            missing.append(f"{analysis} slack")
        if not any(entry[0] == analysis for entry in found["path"]):
            missing.append(f"{analysis} paths")
        if not any(entry[1] == analysis for entry in found["skew"]):
            missing.append(f"{analysis} skew")
    return missing


def judge(name, found, setup_limit, hold_limit):
    """Result lines of one session from its parsed report."""
    limits = {"setup": setup_limit, "hold": hold_limit}
    worst_paths = {entry[0]: entry[1:] for entry in found["worst"]}

    # Slack
    for analysis, worst, total, violations in found["slack"]:
        worst = number(worst)
        if worst is None:
            check(f"{name} {analysis}", False, "no constrained path")
            continue
        detail = (f"WNS {worst:+.1f} ps, TNS {float(total):.1f} ps, "
                  f"{violations} endpoints below {limits[analysis]:g} ps")
        if analysis in worst_paths:
            _, start_level, end_level, start, end = worst_paths[analysis]
            detail += f", worst {start_level} to {end_level} ({start} to {end})"
        check(f"{name} {analysis}", worst >= limits[analysis], detail)

    # Parasitics
    unannotated, partial, unloaded = map(int, found["parasitics"][0])
    nets = [f"{driver} ({'none' if kind == 'unannotated' else missing + ' loads left out'})"
            for kind, driver, missing in found["net"]]
    if unannotated or partial:
        check(f"{name} parasitics", False,
              f"{unannotated} loaded nets without parasitics, {partial} with loads left out, "
              f"first {', '.join(nets[:3])}")
    else:
        check(f"{name} parasitics", True,
              f"every net with a driver and a load is annotated ({unloaded} drivers without load)")

    # Paths across levels
    for analysis in ("setup", "hold"):
        paths = [entry for entry in found["path"] if entry[0] == analysis and entry[1] is not None]
        if not paths:
            check(f"{name} boundary {analysis}", False, "no path crosses a slice boundary")
            continue
        _, slack, start_level, end_level, start, end = paths[0]
        ways = []
        for way, label in (("into", "into"), ("out_of", "out of")):
            entries = [(float(entry[3]), entry[2]) for entry in found["direction"]
                       if entry[0] == analysis and entry[1] == way and entry[3] is not None]
            if entries:
                value, instance = min(entries)
                ways.append(f"{label} slices {value:+.1f} ({instance})")
        check(f"{name} boundary {analysis}", float(slack) >= limits[analysis],
              f"worst {float(slack):+.1f} ps {start_level} to {end_level} ({start} to {end}); "
              f"{', '.join(ways)}")

    # Clock sinks
    unclocked = int(found["unclocked"][0][0])
    clocks = sorted({entry[0] for entry in found["insertion"]})
    sinks = sum(int(entry[2]) for entry in found["insertion"] if entry[1] == "flat")
    if unclocked:
        pin, driver = found["unclocked_pin"][0]
        check(f"{name} clock sinks", False,
              f"{unclocked} register and SRAM clock pins get no clock edge, first {pin} behind {driver}")
    else:
        check(f"{name} clock sinks", True,
              f"{sinks} register and SRAM clock pins on {len(clocks)} clocks, each with its latency")


def insertion_lines(name, found):
    """Summary of insertion and skew for the log, one line a clock."""
    lines = []
    skew = {(clock, check): value for clock, check, value in found["skew"]}
    for clock in sorted({entry[0] for entry in found["insertion"]}):
        groups = []
        for _, group, count, low, mean, high, spread in (entry for entry in found["insertion"]
                                                         if entry[0] == clock):
            if low == "none":
                groups.append(f"{group} none")
                continue
            groups.append(f"{group} {float(low):.1f}/{float(mean):.1f}/{float(high):.1f} "
                          f"spread {float(spread):.1f} ({count})")
        lines.append(f"{name} {clock} insertion min/mean/max ps: {', '.join(groups)}; "
                     f"skew setup {skew.get((clock, 'setup'), 'none')}, "
                     f"hold {skew.get((clock, 'hold'), 'none')}")
    return lines


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def spef_for(corner, explicit, folder):
    return Path(explicit[corner]) if corner in explicit else Path(folder) / f"final_{corner}.spef"


def corner_files(value, option):
    files = {}
    for item in value or []:
        corner, separator, path = item.partition("=")
        if not separator or corner not in CORNER_LIBRARIES:
            raise SystemExit(f"{option} takes CORNER=FILE with CORNER one of {', '.join(CORNER_LIBRARIES)}")
        files[corner] = path
    return files


def mode_files(value):
    files = {}
    for item in value or []:
        mode, separator, path = item.partition("=")
        if not separator or not mode:
            raise SystemExit("--sdc takes MODE=FILE")
        files[mode] = path
    return files


def plan_session(mode, corner, arguments, folder):
    """Files of one session, and the inputs that are missing."""
    missing = []
    libraries = []
    for variable in (CORNER_LIBRARIES[corner], "MACRO_LIBS"):
        value = os.environ.get(variable)
        if value is None:
            missing.append(f"${variable} (not set)")
        else:
            libraries += [Path(path).resolve() for path in value.split()]
    session = {
        "mode": mode,
        "corner": corner,
        "name": f"{mode}/{corner}",
        "libraries": libraries,
        "top_netlist": Path(arguments.top_netlist).resolve(),
        "slice_netlist": Path(arguments.slice_netlist).resolve(),
        "top_spef": spef_for(corner, corner_files(arguments.top_spef, "--top-spef"),
                             arguments.top_spef_dir).resolve(),
        "slice_spef": spef_for(corner, corner_files(arguments.slice_spef, "--slice-spef"),
                               arguments.slice_spef_dir).resolve(),
        "sdc": Path(mode_files(arguments.sdc).get(mode, Path(arguments.sdc_dir) / f"{mode}.sdc")).resolve(),
        "gate_pins": [tuple(value.split(":", 1)) for entry in arguments.gate_test_pin or []
                      for gate_mode, _, value in [entry.partition("=")] if gate_mode == mode],
        "script": folder / f"{mode}_{corner}.tcl",
        "log": folder / f"{mode}_{corner}.log",
        "report": folder / f"{mode}_{corner}.rpt",
        "paths": folder / f"{mode}_{corner}.paths.rpt",
    }
    inputs = libraries + [session[key] for key in ("top_netlist", "slice_netlist", "top_spef",
                                                   "slice_spef", "sdc")]
    missing += [str(path) for path in inputs if not path.is_file()]
    session["missing"] = missing
    return session


def run_session(session, arguments):
    for key in ("report", "paths", "log"):
        session[key].unlink(missing_ok=True)
    session["script"].write_text(session_script(session, arguments))
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads),
               "-exit", str(session["script"])]
    started = time.time()
    session["timed_out"] = False
    with open(session["log"], "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            session["returncode"] = None
            session["start_error"] = str(error)
            return session
        try:
            session["returncode"] = process.wait(timeout=arguments.timeout)
            session["timed_out"] = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            session["returncode"] = None
            session["timed_out"] = True
    session["seconds"] = time.time() - started
    return session


def log_summary(text):
    errors = [line for line in text.splitlines() if re.match(r"^Error\b", line)]
    spef = re.findall(r"^Warning \d+: \S+\.spef line \d+, (.*)$", text, re.M)
    warnings = len(re.findall(r"^Warning\b", text, re.M))
    return errors, spef, warnings


def evaluate(session, arguments):
    name = session["name"]
    if session["missing"]:
        shown = ", ".join(session["missing"][:3])
        more = len(session["missing"]) - 3
        check(f"{name} inputs", False, f"missing {shown}{f' and {more} more' if more > 0 else ''}")
        return
    if "start_error" in session:
        check(f"{name} run", False, f"sta did not start: {session['start_error']}")
        return
    if session["timed_out"]:
        check(f"{name} run", False, f"sta timed out after {arguments.timeout:g} s, see {session['log']}")
        return

    text = session["log"].read_text(errors="replace") if session["log"].exists() else ""
    errors, spef_warnings, warnings = log_summary(text)
    returncode = session["returncode"]
    if returncode < 0:
        check(f"{name} run", False, f"sta crashed ({signal.Signals(-returncode).name}), see {session['log']}")
        return
    if returncode != 0 or errors:
        first = errors[0] if errors else "no error line"
        check(f"{name} run", False, f"sta exited with {returncode}: {first}")
        return
    if not session["report"].exists():
        check(f"{name} run", False, f"sta wrote no report, see {session['log']}")
        return

    found, unparsed = read_report(session["report"].read_text(errors="replace"))
    if unparsed:
        index, line = unparsed[0]
        check(f"{name} report", False, f"{len(unparsed)} lines cannot be parsed, first line {index}: {line[:80]}")
        return
    missing = missing_sections(found)
    if missing:
        check(f"{name} report", False, f"sections missing: {', '.join(missing)}")
        return
    header = found["header"][0]
    if header[:2] != (session["mode"], session["corner"]):
        check(f"{name} report", False, f"report is for {header[0]}/{header[1]}")
        return

    spef_note = f", {len(spef_warnings)} SPEF lines not matched ({spef_warnings[0]})" if spef_warnings else ""
    check(f"{name} run", True, f"{session['seconds']:.0f} s, {warnings} warnings{spef_note}")
    judge(name, found, arguments.setup_slack, arguments.hold_slack)
    for line in insertion_lines(name, found):
        print(line, flush=True)


def main():
    parser = argparse.ArgumentParser(description="flat static timing of the top and its slice copies")
    parser.add_argument("--top-netlist", default="build/jishui_flm/final.v")
    parser.add_argument("--slice-netlist", default="build/flm_slice/final.v")
    parser.add_argument("--top-spef-dir", default="build/jishui_flm", help="holds final_CORNER.spef")
    parser.add_argument("--slice-spef-dir", default="build/flm_slice", help="holds final_CORNER.spef")
    parser.add_argument("--top-spef", action="append", metavar="CORNER=FILE", help="instead of the folder")
    parser.add_argument("--slice-spef", action="append", metavar="CORNER=FILE", help="instead of the folder")
    parser.add_argument("--sdc-dir", default="flow/jishui_flm", help="holds MODE.sdc")
    parser.add_argument("--sdc", action="append", metavar="MODE=FILE", help="instead of the folder, for that mode")
    parser.add_argument("--top", default="jishui_flm", help="top module")
    parser.add_argument("--block", default="flm_slice", help="module of the slice copies")
    parser.add_argument("--modes", default="func,scan_shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--setup-slack", type=float, default=0.0, help="least setup slack, ps")
    parser.add_argument("--hold-slack", type=float, default=0.0, help="least hold slack, ps")
    parser.add_argument("--paths", type=int, default=5, help="boundary paths reported in full")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds a session")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"sessions at once, at most {MAX_JOBS}")
    parser.add_argument("--threads", type=int, default=1, help="sta threads a session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--gate-test-pin", action="append", metavar="MODE=CELLS:PIN",
                        help="clock gates (library cell pattern) whose test enable pin is set to 0 "
                             "in that mode, so that sta passes their clock; repeatable")
    arguments = parser.parse_args()

    if not 1 <= arguments.jobs <= MAX_JOBS:
        raise SystemExit(f"--jobs must lie between 1 and {MAX_JOBS}")
    if arguments.threads < 1 or arguments.paths < 1:
        raise SystemExit("--threads and --paths must be at least 1")
    corners = arguments.corners.split(",")
    unknown = [corner for corner in corners if corner not in CORNER_LIBRARIES]
    if unknown:
        raise SystemExit(f"unknown corners {unknown}; known: {', '.join(CORNER_LIBRARIES)}")
    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    sessions = [plan_session(mode, corner, arguments, folder)
                for mode in arguments.modes.split(",") for corner in corners]
    runnable = [session for session in sessions if not session["missing"]]
    print(f"flat timing: {len(runnable)} sessions, {arguments.jobs} at once, out {folder}", flush=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda session: run_session(session, arguments), runnable))

    for session in sessions:
        try:
            evaluate(session, arguments)
        except (ValueError, IndexError, KeyError) as error:
            check(f"{session['name']} report", False, f"cannot be judged: {error!r}")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
