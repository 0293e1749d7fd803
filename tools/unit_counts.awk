# Cells, registers, area and Vt by unit of a flat netlist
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
    if ($1 ~ /^(DFF|SDF|DHL|DLL)/) { flops[unit]++; total_flops++ }
    if ($1 ~ /_ASAP7_75t_SL$/) slvt++
    if ($1 ~ /^fake/) macros++
}

END {
    printf "%-16s %8s %8s %10s\n", "unit", "cells", "flops", "area_um2"
    for (unit in cells) printf "%-16s %8d %8d %10.1f\n", unit, cells[unit], flops[unit], size[unit] | "sort -k2 -nr"
    close("sort -k2 -nr")
    printf "%-16s %8d %8d %10.1f\n", "total", total_cells, total_flops, total_area
    printf "standard cells %d, macros %d, SLVT %d (%.1f%% of standard cells)\n", total_cells - macros, macros, slvt, 100 * slvt / (total_cells - macros)
}
