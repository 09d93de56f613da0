#!/bin/sh
# -----------------------------------------------------------------------------
# status_faults.sh  Planted faults of STATUS.FLOOR in a patched RTL copy
# -----------------------------------------------------------------------------
set -eu

# the change's copy unless a second argument names another
src=${2:-build/gomphrena_rbf_floor_status/src}/rtl

# $1 file, $2 sed expression, which must change the file
plant() {
    cp "$src/$1" "$src/$1.clean"
    sed -i "$2" "$src/$1"
    if cmp -s "$src/$1" "$src/$1.clean"; then
        echo "status_faults: $FAULT left $1 unchanged"
        exit 1
    fi
    rm "$src/$1.clean"
}

FAULT=$1
case $FAULT in
    set_at_equal)
        plant wiener_gain.sv 's/upper_equal \&\& in_floor\[0\] \&\& !last_bit/upper_equal \&\& (in_floor[0] || !last_bit)/' ;;
    set_when_quiet)
        plant wiener_gain.sv 's/floor_raised = in_floor != 8'"'"'d0;/floor_raised = 1'"'"'b1;/' ;;
    never_set)
        plant wiener_gain.sv 's/assign out_floor_raised = .*/assign out_floor_raised = 1'"'"'b0;/' ;;
    clear_wins)
        plant line_sequencer.sv 's/| sticky_set;/| (sticky_set \& ~{sticky_clear[5], 5'"'"'b0});/' ;;
    w1c_ignored)
        plant line_sequencer.sv 's/clear_pulse ? cfg_clear_mask : 6'"'"'b0;/clear_pulse ? {1'"'"'b0, cfg_clear_mask[4:0]} : 6'"'"'b0;/' ;;
    other_bit_clears)
        plant axi_regfile.sv 's/cfg_clear_mask   <= axi_wdata\[5:0\];/cfg_clear_mask   <= {|axi_wdata[5:0], axi_wdata[4:0]};/' ;;
    cfg_reset_clears)
        plant axi_regfile.sv '0,/cfg_clear_toggle <= 1'"'"'b0;/s//cfg_clear_toggle <= !cfg_clear_toggle;/
            0,/cfg_clear_mask   <= 6'"'"'b0;/s//cfg_clear_mask   <= 6'"'"'b100000;/' ;;
    id_unchanged)
        plant axi_regfile.sv 's/32'"'"'h4752_0130/32'"'"'h4752_0110/' ;;
    *)
        echo "status_faults: unknown fault $FAULT"
        exit 1 ;;
esac
echo "status_faults: $FAULT planted"
