# Cells, registers, clock gates, area and Vt by unit of a flat netlist
# Usage: awk -f unit_counts.awk CELLS.txt NETLIST.v, where CELLS.txt is the flat cell usage report

# Take each cell type's area from the usage report
FNR == NR {
    if ($3 ~ /_ASAP7_75t_|^fake/ && $1 > 0) area[$3] = $2 / $1
    next
}

# Name the unit by the first instance level, with generate indices dropped
$1 in area && $2 ~ /^\\?[A-Za-z_]/ {
    name = $2
    sub(/^\\/, "", name)
    unit = "top"
    if (index(name, ".")) {
        count = split(name, levels, ".")
        unit = levels[1]
        if (unit ~ /^g_/ && count > 2) unit = levels[2]
        sub(/\[.*$/, "", unit)
    }
    if (unit ~ /^u_(rst|axi_rst)_/) unit = "reset pipes"
    cells[unit]++
    total_cells++
    size[unit] += area[$1]
    total_area += area[$1]
    flop_unit = ""
    gate_unit = ""
    if ($1 ~ /^(DFF|SDF|DHL|DLL)/) { flops[unit]++; total_flops++; flop_unit = unit }
    if ($1 ~ /^ICG/) { gates[unit]++; total_gates++; gate_unit = unit }
    if ($1 ~ /_ASAP7_75t_SL$/) slvt++
    if ($1 ~ /^fake/) macros++
    next
}

# A register or gate on a clock port runs free, any other is behind a clock gate
(flop_unit != "" || gate_unit != "") && /^ *\.CLK\(/ {
    net = $0
    sub(/^ *\.CLK\( *\\?/, "", net)
    sub(/ *\).*$/, "", net)
    if (net == "clk" || net == "axi_clk") {
        if (flop_unit != "") { free[flop_unit]++; total_free++ }
        if (gate_unit != "") { root_gates[gate_unit]++; total_root_gates++ }
    }
    flop_unit = ""
    gate_unit = ""
}

END {
    printf "%-16s %8s %8s %8s %8s %8s %10s\n", "unit", "cells", "flops", "free", "gates", "on_clock", "area_um2"
    for (unit in cells) printf "%-16s %8d %8d %8d %8d %8d %10.1f\n", unit, cells[unit], flops[unit], free[unit], gates[unit], root_gates[unit], size[unit] | "sort -k2 -nr"
    close("sort -k2 -nr")
    printf "%-16s %8d %8d %8d %8d %8d %10.1f\n", "total", total_cells, total_flops, total_free, total_gates, total_root_gates, total_area
    printf "standard cells %d, macros %d, SLVT %d (%.1f%% of standard cells)\n", total_cells - macros, macros, slvt, 100 * slvt / (total_cells - macros)
    printf "registers on a clock port %d, behind a clock gate %d; clock gates on a clock port %d\n", total_free, total_flops - total_free, total_root_gates
}
