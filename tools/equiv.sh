#!/bin/sh
#==============================================================================
# equiv.sh  Proves a netlist equal to the RTL with eqcheck
#==============================================================================

set -eu

netlist=$1
shift

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
io_lib=$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through a link, so it works in the real build folder
# with its inputs one folder down.
work=$(cd build && pwd -P)/synth/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Reference
gatesyn ref --top mallee_dsf --lib "$stdcell_lib" --lib "$io_lib" --lib "$sram_lib" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# The kit marks its pads as such, and eqcheck then takes them as boxes whose
# outputs are free. A run-time copy of the pad library without those marks
# reads them as the buffers that they are, so that the held scan_en reaches
# the scan flip-flops through its pad.
sed -e '/pad_cell *: *true/d' -e '/is_pad *: *true/d' "$io_lib" > "$work/in/io_logic.lib"

# Candidate and the stages of its synthesis run, which only guide the search.
# The scan chains end on the track output registers, which drive their pads in
# every mode, so no scan output has to come off either design.
cp "$netlist" "$work/in/net.v"
cp -r build/synth/stages "$work/in/stages"

# Job
sed -e "s|@STDCELL_LIB@|$stdcell_lib|" -e "s|@SRAM_LIB@|$sram_lib|" \
    tools/equiv.yaml > "$work/job.yaml"

# Only exit 0 is a proof; 2 can hide a real difference
cd "$work"
exec eqcheck --config job.yaml
