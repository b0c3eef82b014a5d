#!/usr/bin/env bash
# Cell count of each unit synthesized alone with gatesyn, as the flow's
# synthesis would build it (slow corner, tech LEF, same polarity).
#   tools/unit_cells.sh OUT_DIR SLOTS
set -eu
out=$1
slots=$2
mkdir -p "$out"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
files=$(grep -v '^#' rtl/file_list.txt | grep -v koyukuk_tfp.sv)

run() {
    local top=$1 clock=$2 params=$3
    echo "create_clock -name $clock -period 8.51 [get_ports $clock]" > "$out/$top.sdc"
    gatesyn --top "$top" $params --lib "$lib" \
        --lib "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib" \
        --lib "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
        --lib "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
        --lef "$lef" --sdc "$out/$top.sdc" --same-polarity --threads 2 --ignore-assertions \
        -o "$out/$top.v" $files > "$out/$top.log" 2>&1
    printf '%-14s %s\n' "$top" "$(grep -o '\[FLOW-040\] [0-9]* cells, [0-9]* of them registers' "$out/$top.log")"
}

run strip_channel clk "" &
run road_loader clk "-G SLOTS=$slots" &
run road_slot clk "" &
run road_array clk "-G SLOTS=$slots" &
wait
run fit_lane clk "-G SLOTS=$slots" &
run result_out clk "" &
run cfg_regs cfg_clk "-G SLOTS=$slots" &
run core_status clk "" &
wait
