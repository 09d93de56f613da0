#!/bin/sh
# -----------------------------------------------------------------------------
# deep_faults.sh  Planted faults of the deep history in a patched RTL copy
# -----------------------------------------------------------------------------
set -eu

# the derivative's copy unless a second argument names another
src=${2:-build/deep/src}/rtl

# $1 file, $2 sed expression, which must change the file
plant() {
    cp "$src/$1" "$src/$1.clean"
    sed -i "$2" "$src/$1"
    if cmp -s "$src/$1" "$src/$1.clean"; then
        echo "deep_faults: $FAULT left $1 unchanged"
        exit 1
    fi
    rm "$src/$1.clean"
}

FAULT=$1
case $FAULT in
    write_wrap_128)
        plant sample_writer.sv 's/: {beat_index\[1:0\], beat_sample};/: {beat_index[1:0], 1'"'"'b0, beat_sample[6:0]};/' ;;
    read_wrap_128)
        plant delay_phase_gen.sv 's/assign read_addr = {slot, sample_index - lag_integer};/assign read_addr = {slot, 1'"'"'b0, 7'"'"'(sample_index - lag_integer)};/' ;;
    wrong_half)
        plant sample_bank.sv 's/assign read_data = half_data\[read_half\];/assign read_data = half_data[!read_half];/' ;;
    half_early)
        plant sample_bank.sv 's/assign read_data = half_data\[read_half\];/assign read_data = half_data[read_half_macro];/' ;;
    lag_max_126)
        plant delay_phase_gen.sv 's/LagMax    = (LANES == 4) ? 254 : 253;/LagMax    = (LANES == 4) ? 126 : 253;/' ;;
    lag0_old_field)
        plant param_bank.sv 's/assign load_lag0   = words_low\[46:33\];/assign load_lag0   = 14'"'"'(words_low[45:33]);/' ;;
    clear_one_half)
        plant sample_writer.sv 's/assign write_both = clearing;/assign write_both = 1'"'"'b0;/' ;;
    id_unchanged)
        plant axi_regfile.sv 's/32'"'"'h4752_0230/32'"'"'h4752_0130/' ;;
    minor_unchanged)
        plant axi_regfile.sv 's/32'"'"'h4752_0230/32'"'"'h4752_0210/' ;;
    *)
        echo "deep_faults: unknown fault $FAULT"
        exit 1 ;;
esac
echo "deep_faults: $FAULT planted"
