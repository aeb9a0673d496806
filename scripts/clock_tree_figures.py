#!/usr/bin/env python3
# Clock tree figures

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = f"{FLOW_HOME}/platforms/ihp-sg13g2"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LIBERTY = {
    "slow": [f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"],
    "fast": [f"{PLATFORM}/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
             f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_fast_1p32V_m55C.lib"],
}
MODES = {"func3g": ("fab_a", "link_a"), "func1g5": ("fab_b", "link_b")}

# One session a mode and corner, so that no latency mixes two corners
SESSION = r"""
define_corners {corner}
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_db {odb}
set ::clock_tree_built 1
source {root}/constraints/ammer_xbar.sdc
source {root}/constraints/scan.sdc
source {root}/constraints/switch_enables.sdc
{parasitics}
set_propagated_clock [all_clocks]

# Return the rising clock arrival at a pin, midway between early and late
proc arrival {{pin clock}} {{
  set vertex [lindex [$pin vertices] 0]
  set times {{}}
  foreach side {{min max}} {{
    set paths [$vertex path_iterator rise $side]
    while {{[$paths has_next]}} {{
      set path [$paths next]
      if {{[regexp {{^\S+ \S+ \S+ (\S+) \^ \(clock prop}} [$path tag] -> name] && $name eq $clock}} {{
        lappend times [$path arrival]
      }}
    }}
    $paths finish
  }}
  if {{$times eq ""}} {{
    return ""
  }}
  return [expr {{([tcl::mathfunc::min {{*}}$times] + [tcl::mathfunc::max {{*}}$times]) / 2e-9}}]
}}

# Measure every register of each clock, gates and macros apart
# The switches' own registers run on the source clocks ahead of the tree.
sta::worst_slack_cmd max
set clocks {{{fabric} {link} pclk}}
foreach clock $clocks {{
  set times($clock) {{}}
}}
foreach pin [all_registers -clock_pins] {{
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {{[string match sg13g2_*lgcp* $master] || [string match u_*_switch.* [get_full_name $cell]]}} {{
    continue
  }}
  foreach clock $clocks {{
    set time [arrival $pin $clock]
    if {{$time eq ""}} {{
      continue
    }}
    if {{$master eq "{sram}"}} {{
      set macro_time([get_full_name $cell]) $time
      set macro_cell([get_full_name $cell]) $cell
    }} else {{
      lappend times($clock) $time
      set register_time($clock,[get_full_name $cell]) $time
    }}
  }}
}}
foreach clock $clocks {{
  set values $times($clock)
  if {{$values eq ""}} {{
    error "no register measured on $clock"
  }}
  set mean($clock) [expr {{[tcl::mathop::+ {{*}}$values] / [llength $values]}}]
  puts [format "FIGURE %s registers %d" $clock [llength $values]]
  puts [format "FIGURE %s min %.4f" $clock [tcl::mathfunc::min {{*}}$values]]
  puts [format "FIGURE %s max %.4f" $clock [tcl::mathfunc::max {{*}}$values]]
  puts [format "FIGURE %s mean %.4f" $clock $mean($clock)]
}}

# Find the registers on port paths
# Trace through wires and gates only, so that a reset synchronizer seen
# through a register's asynchronous reset arc does not count.
set register_cells {{}}
foreach cell [all_registers -cells] {{
  dict set register_cells [get_full_name $cell] 1
}}
proc trace_registers {{start direction}} {{
  global register_cells
  set found {{}}
  set seen {{}}
  set queue [list $start]
  while {{$queue ne ""}} {{
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {{
      if {{$direction eq "in"}} {{
        set edges [$vertex in_edge_iterator]
      }} else {{
        set edges [$vertex out_edge_iterator]
      }}
      while {{[$edges has_next]}} {{
        set edge [$edges next]
        set role [$edge role]
        if {{$direction eq "in"}} {{
          set next [$edge from_pin]
        }} else {{
          set next [$edge to_pin]
        }}
        set cell [get_full_name [get_cells -of_objects $next]]
        if {{$direction eq "in" && $role eq "Reg Clk to Q"}} {{
          dict set found $cell 1
          continue
        }}
        if {{$role ni {{wire combinational}}}} {{
          continue
        }}
        if {{$direction eq "out" && $role eq "wire" && [dict exists $register_cells $cell]}} {{
          dict set found $cell 1
          continue
        }}
        set name [get_full_name $next]
        if {{![dict exists $seen $name]}} {{
          dict set seen $name 1
          lappend queue $next
        }}
      }}
      $edges finish
    }}
  }}
  return [dict keys $found]
}}
set port_registers {{}}
foreach port [get_ports -filter "direction == input" {{phy* apb_* scan_in*}}] {{
  foreach name [trace_registers [sta::find_pin [get_full_name $port]] out] {{
    dict set port_registers $name 1
  }}
}}
foreach port [get_ports -filter "direction == output" {{phy* apb_* scan_out*}}] {{
  foreach name [trace_registers [sta::find_pin [get_full_name $port]] in] {{
    dict set port_registers $name 1
  }}
}}
foreach clock $clocks {{
  set worst 0.0
  set worst_name none
  set count 0
  foreach name [dict keys $port_registers] {{
    if {{![info exists register_time($clock,$name)]}} {{
      continue
    }}
    incr count
    set off [expr {{$register_time($clock,$name) - $mean($clock)}}]
    if {{abs($off) > abs($worst)}} {{
      set worst $off
      set worst_name $name
    }}
  }}
  puts [format "FIGURE %s port_registers %d" $clock $count]
  puts [format "FIGURE %s port_spread %.4f %s" $clock $worst $worst_name]
  if {{$clock eq "{link}"}} {{
    set values {{}}
    foreach name [dict keys $port_registers] {{
      if {{[info exists register_time($clock,$name)]}} {{
        lappend values $register_time($clock,$name)
      }}
    }}
    puts [format "FIGURE %s port_mean %.4f" $clock [expr {{[tcl::mathop::+ {{*}}$values] / [llength $values]}}]]
  }}
}}

# Compare each macro's clock with its read registers
foreach name [lsort [array names macro_time]] {{
  set earliest ""
  foreach pin [get_pins -of_objects $macro_cell($name) -filter "direction == output"] {{
    foreach cell [get_fanout -from $pin -flat -only_cells -endpoints_only] {{
      set key {fabric},[get_full_name $cell]
      if {{[info exists register_time($key)] && ($earliest eq "" || $register_time($key) < $earliest)}} {{
        set earliest $register_time($key)
      }}
    }}
  }}
  if {{$earliest eq ""}} {{
    error "no read register found for $name"
  }}
  puts [format "FIGURE sram_late %s %.4f" $name [expr {{$macro_time($name) - $earliest}}]]
}}

# Measure the forwarded clock where it leaves the block
set net [[[ord::get_db_block] findBTerm link_clk_out] getNet]
set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
set time [arrival $driver {link}]
if {{$time eq ""}} {{
  error "no {link} arrival at link_clk_out"
}}
puts [format "FIGURE link_clk_out arrival %.4f" $time]
"""


def session(args, mode, corner, work):
    fabric, link = MODES[mode]
    if args.spef:
        spef = dict(item.split("=", 1) for item in args.spef)
        parasitics = f"read_spef {spef[corner]}"
    elif args.global_route:
        # Take the wires from the global routes that the database holds,
        # with the layers' fitted values of corner_rc.tcl
        scale = {"slow": 1.12, "fast": 0.88}[corner]
        layers = {"Metal2": (2.53519e-03, 1.695e-04), "Metal3": (1.54329e-03, 1.952e-04),
                  "Metal4": (6.31424e-04, 1.716e-04), "Metal5": (6.84051e-04, 2.076e-04)}
        parasitics = f"source {PLATFORM}/setRC.tcl\n" + "".join(
            f"set_layer_rc -layer {layer} -resistance {resistance:.6E} -capacitance {capacitance * scale:.6E}\n"
            for layer, (resistance, capacitance) in layers.items()) + "estimate_parasitics -global_routing"
    else:
        # Estimate wires as the tree stage does (flow/hooks/pre_cts.tcl and
        # corner_rc.tcl): clock wires at the mean of the fitted Metal4 and
        # Metal5 values with the wide rule's half resistance, signal wires at
        # the fitted mean, with the corner's capacitance scaling
        scale = {"slow": 1.12, "fast": 0.88}[corner]
        parasitics = (f"source {PLATFORM}/setRC.tcl\n"
                      f"set_wire_rc -clock -resistance 3.28869E-04 -capacitance {1.896e-04 * scale:.6E}\n"
                      f"set_wire_rc -signal -resistance 2.07259E-03 -capacitance {1.73072e-04 * scale:.6E}\n"
                      "estimate_parasitics -placement")
    script = os.path.join(work, f"{mode}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(corner=corner, libraries=" ".join(LIBERTY[corner]), odb=args.odb,
                                    root=ROOT, parasitics=parasitics, fabric=fabric, link=link, sram=SRAM))
    environment = dict(os.environ, SIGNOFF_MODE=mode, TMPDIR="/tmp")
    print(f"figures: measuring {mode} at the {corner} corner", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True,
                            env=environment)
    figures = {}
    for line in result.stdout.splitlines():
        match = re.match(r"FIGURE (\S+) (\S+) (\S+)(?: (\S+))?", line)
        if match:
            figures[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4))
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line or "error" in line]
    if result.returncode != 0 or not figures:
        return mode, corner, None, errors[-5:] or [f"openroad exited with {result.returncode}"]
    return mode, corner, figures, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", nargs="*", help="CORNER=FILE, one for each corner; default: placement estimate")
    parser.add_argument("--global-route", action="store_true",
                        help="estimate wires from the database's global routes")
    parser.add_argument("--insertion", type=float, default=2.7)
    parser.add_argument("--skew", type=float, default=0.6)
    parser.add_argument("--port-spread", type=float, default=0.3)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.odb = os.path.abspath(args.odb)

    failures = []
    results = {}
    with tempfile.TemporaryDirectory(prefix="clock_figures_") as work:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(session, args, mode, corner, work) for mode in MODES for corner in ("slow", "fast")]
            for job in jobs:
                mode, corner, figures, errors = job.result()
                if figures is None:
                    failures.append(f"{mode} {corner}: the session did not finish: {' | '.join(errors)}")
                else:
                    results[(mode, corner)] = figures

    # Judge the trees, the port registers, the macros and the forwarded clock
    print(f"{'mode':8} {'corner':6} {'tree':6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7} {'port off':>9}")
    for (mode, corner), figures in sorted(results.items()):
        fabric, link = MODES[mode]
        for tree, clock in (("fabric", fabric), ("link", link), ("apb", "pclk")):
            low = figures[(clock, "min")][0]
            high = figures[(clock, "max")][0]
            mean = figures[(clock, "mean")][0]
            spread, register = figures[(clock, "port_spread")]
            print(f"{mode:8} {corner:6} {tree:6} {low:7.3f} {high:7.3f} {mean:7.3f} {high - low:7.3f} {spread:9.3f}")
            if tree != "apb" and high > args.insertion:
                failures.append(f"{mode} {corner}: {tree} insertion {high:.3f} ns above {args.insertion} ns")
            if tree != "apb" and high - low > args.skew:
                failures.append(f"{mode} {corner}: {tree} skew {high - low:.3f} ns above {args.skew} ns")
            if abs(spread) > args.port_spread:
                failures.append(f"{mode} {corner}: port register {register} lies {spread:+.3f} ns from the "
                                f"{clock} mean, beyond {args.port_spread} ns")
        for (name, macro), (value, _) in figures.items():
            if name == "sram_late" and value > 0.0:
                failures.append(f"{mode} {corner}: clock of {macro} {value:.3f} ns later than its first read register")
        late = max(value for (name, _), (value, _) in figures.items() if name == "sram_late")
        forwarded = figures[("link_clk_out", "arrival")][0]
        port_mean = figures[(link, "port_mean")][0]
        print(f"{mode:8} {corner:6} SRAM clock at most {late:+.3f} ns against its read registers")
        print(f"{mode:8} {corner:6} link_clk_out at {forwarded:.3f} ns, link port registers at {port_mean:.3f} ns, "
              f"link layers add {port_mean - forwarded:.3f} ns")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"figures: {len(failures)} misses")
        sys.exit(1)
    print("figures: clock tree targets met")


if __name__ == "__main__":
    main()
