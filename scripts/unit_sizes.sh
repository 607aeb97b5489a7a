#!/usr/bin/env bash
# Standard cells and area by unit

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${UNIT_BUILD_DIR:-/var/cache/dfu-unitsize}
export UNIT_BUILD_DIR=$build
mkdir -p "$build"

# Count the cells of a placed database by where they came from, instead of synthesizing
# Names tell the origin: OpenROAD prefixes the buffers it inserts, and the flow's own clock
# cells start with clk or delaybuf. Cells without such a name come from synthesis.
if [ "${1:-}" = "--placed" ]; then
  database=${2:?unit_sizes: --placed needs a database}
  [ -f "$database" ] || { echo "unit_sizes: no database $database"; exit 2; }
  command -v openroad >/dev/null || { echo "unit_sizes: openroad not found"; exit 2; }
  echo "unit_sizes: counting the cells of $database"
  cat > "$build/placed_cells.tcl" <<'EOF'
read_db $::env(UNIT_DATABASE)
set origins {synthesis_logic synthesis_buffer placement_buffer port_buffer clock_tree hold_buffer repair_buffer tie}
foreach origin [concat $origins tap fill macro] {
  set count($origin) 0
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  set name [$inst getName]
  regsub {^.*[^\\]/} $name {} leaf
  if {$type eq "BLOCK"} {
    set origin macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set origin tap
  } elseif {$type eq "CORE_SPACER"} {
    set origin fill
  } elseif {[string match TIE* $master]} {
    set origin tie
  } elseif {[regexp {^(clkbuf_|clkload|clkdly_|clkbal_|clkmacro_|clkroot_|delaybuf_)} $name]} {
    set origin clock_tree
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    set origin hold_buffer
  } elseif {[regexp {^(input|output)[0-9]+$} $leaf]} {
    set origin port_buffer
  } elseif {[regexp {^place[0-9]+$} $leaf]} {
    set origin placement_buffer
  } elseif {[regexp {^(rebuffer|wire|load_slew|split|max_length|scan_en_port_buffer)[0-9]*$} $leaf]} {
    set origin repair_buffer
  } elseif {[string match BUF* $master]} {
    set origin synthesis_buffer
  } else {
    set origin synthesis_logic
  }
  incr count($origin)
}

set total 0
foreach origin $origins {
  incr total $count($origin)
  puts [format "%-20s %8d %8d" $origin $count($origin) $total]
}
puts [format "%-20s %8d" "placed cells" $total]
foreach origin {tap fill macro} {
  puts [format "%-20s %8d   not counted" $origin $count($origin)]
}
EOF
  UNIT_DATABASE=$(realpath "$database") openroad -threads 1 -no_init -no_splash -exit "$build/placed_cells.tcl" \
    2>&1 | grep -v '^\[INFO ODB' | tee "$build/placed_cells.txt"
  exit "${PIPESTATUS[0]}"
fi

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "unit_sizes: FLOW_HOME does not point at OpenROAD-flow-scripts"
  exit 2
fi
command -v yosys >/dev/null || { echo "unit_sizes: yosys not found"; exit 2; }

# Units, as instance paths with the label of the report
# A unit listed with its own sub-units counts only the cells that are left outside them.
units=(
  "dfu|top: result select"
  "dfu.u_reset|u_reset"
  "dfu.u_seq|u_seq"
  "dfu.u_axi|u_axi"
  "dfu.u_regfile|u_regfile: bypass, operand, load and store registers"
  "dfu.u_regfile.g_queue[0].u_wrq|u_regfile: write queue, even bank"
  "dfu.u_regfile.g_queue[1].u_wrq|u_regfile: write queue, odd bank"
  "dfu.u_regfile.u_dec_a|u_regfile: DPD decoder, operand A"
  "dfu.u_regfile.u_dec_b|u_regfile: DPD decoder, operand B"
  "dfu.u_regfile.u_enc|u_regfile: DPD encoder"
  "dfu.u_addpipe|u_addpipe"
  "dfu.u_muldiv|u_muldiv: classify, multiples, normalize, scale"
  "dfu.u_muldiv.u_multiplier|u_muldiv: multiplier"
  "dfu.u_muldiv.u_divider|u_muldiv: divider"
  "dfu.u_muldiv.u_round|u_muldiv: rounding"
)

paths=()
for unit in "${units[@]}"; do
  paths+=("${unit%%|*}")
done

# Take the design and the flow settings from their own files
design() {
  python3 -c "import json, os; design = json.load(open('design.json')); print($1)"
}

UNIT_TOP=$(design 'design["top"]')
UNIT_RTL_FILES=$(design '" ".join(os.path.abspath(f) for f in design["files"])')
UNIT_MACROS=$(design '" ".join(design["macros"])')
UNIT_PERIOD_PS=$(design 'round(design["clocks"][0]["period_ns"] * 1000, 3)')
UNIT_DONT_USE=$(sed -n 's/^DONT_USE_CELLS *:= *//p' Makefile)
UNIT_PATHS="${paths[*]}"
export UNIT_TOP UNIT_RTL_FILES UNIT_MACROS UNIT_PERIOD_PS UNIT_DONT_USE UNIT_PATHS

if [ -z "$UNIT_DONT_USE" ]; then
  echo "unit_sizes: no DONT_USE_CELLS in the Makefile"
  exit 2
fi

# Slow-corner libraries of the flavours in flow/config.mk, the first one primary
flavours=$(sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
if [ -z "$flavours" ]; then
  echo "unit_sizes: no ASAP7_USE_VT in flow/config.mk"
  exit 2
fi
primary=${flavours%% *}
export UNIT_VT_TAG=${primary%VT}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in $flavours; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    match=("$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*)
    if [ ${#match[@]} -ne 1 ] || [ ! -f "${match[0]}" ]; then
      echo "unit_sizes: expected one $group $flavour library in $lib_dir"
      exit 2
    fi
    libs+=("${match[0]}")
  done
done
for macro in $UNIT_MACROS; do
  libs+=("$lib_dir/$macro.lib")
done
export UNIT_LIBS="${libs[*]}"

# Synthesize
log=$build/unit_sizes.log
rm -f "$build/unit_stat.json" "$build/unit_stat.txt"
echo "unit_sizes: yosys on $UNIT_TOP, ${#paths[@]} units, log $log"
start=$(date +%s)
if ! yosys -q -l "$log" -c flow/unit_sizes.tcl; then
  tail -n 20 "$log"
  echo "unit_sizes: yosys failed, see $log"
  exit 1
fi
echo "unit_sizes: synthesis done in $(( $(date +%s) - start )) s"

# Tabulate
python3 - "$build/unit_stat.json" "$build/unit_sizes.txt" "$lib_dir" "$UNIT_MACROS" "${units[@]}" <<'EOF'
import json
import re
import sys

stat_path, table_path, lib_dir, macros, units = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(), sys.argv[5:]
standard_cell = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Skip the library messages that tee caught ahead of the JSON
text = open(stat_path).read()
stat = json.loads(text[text.index("{"):])

# Take the macro areas from their Liberty, since stat adds them to the area of their parent
macro_area = {}
for macro in macros:
    liberty = open(f"{lib_dir}/{macro}.lib").read()
    found = re.search(r"cell\s*\(\s*\"?" + re.escape(macro) + r"\"?\s*\).*?\barea\s*:\s*([0-9.]+)", liberty, re.S)
    if not found:
        print(f"unit_sizes: no area for {macro} in its Liberty")
        sys.exit(1)
    macro_area[macro] = float(found.group(1))

# The JSON area of a module includes its submodules
areas = {name.lstrip("\\"): float(module["area"]) for name, module in stat["modules"].items()}
modules = {}
for name, module in stat["modules"].items():
    name = name.lstrip("\\")
    modules[name.split("$", 1)[1] if "$" in name else name] = module

rows = []
missing = []
macro_count = 0
for unit in units:
    path, label = unit.split("|", 1)
    module = modules.get(path)
    if module is None:
        missing.append(path)
        continue
    cells = buffers = ties = flops = 0
    area = float(module["area"])
    for cell, count in module["num_cells_by_type"].items():
        cell = cell.lstrip("\\")
        count = int(count)
        if cell in areas:
            area -= count * areas[cell]
        elif cell in macro_area:
            area -= count * macro_area[cell]
            macro_count += count
        elif standard_cell.search(cell):
            cells += count
            if cell.startswith("BUF"):
                buffers += count
            elif cell.startswith("TIE"):
                ties += count
            elif cell.startswith("DFF"):
                flops += count
    rows.append((path, label, cells, cells - buffers - ties, flops, area))

if missing:
    for path in missing:
        print(f"unit_sizes: no statistics for {path}")
    sys.exit(1)


def line(label, values):
    cells, logic, flops, area = values
    return f"{label:<58} {cells:>8,} {logic:>8,} {flops:>7,} {area:>10,.1f}"


def total(selected):
    return [sum(row[i] for row in selected) for i in range(2, 6)]


heading = f"{'unit':<58} {'cells':>8} {'logic':>8} {'flops':>7} {'area um2':>10}"
rule = "-" * len(heading)
lines = [heading, rule]
lines += [line(row[1], row[2:]) for row in rows]
lines += [rule, line("sum of units", total(rows)), ""]

# Sum each top-level instance with its sub-units
lines += [f"{'instance':<58}{heading[58:]}", rule]
for path in [row[0] for row in rows if row[0].count(".") == 1]:
    inside = [row for row in rows if row[0] == path or row[0].startswith(path + ".")]
    lines.append(line(path.split(".")[1], total(inside)))

lines += ["",
          "cells: standard cells outside the listed sub-units",
          "logic: cells without buffers and tie cells",
          f"area: standard cells only, the {macro_count} macros aside"]

open(table_path, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
EOF

echo "unit_sizes: table in $build/unit_sizes.txt"
