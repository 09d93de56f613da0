#!/bin/sh
# -----------------------------------------------------------------------------
# floor_faults.sh  Planted faults in a patched RTL copy
# -----------------------------------------------------------------------------
set -eu

# the ECO's copy unless a second argument names another
src=${2:-build/gomphrena_rbf_gain_floor/src}/rtl

# $1 file, $2 sed expression, which must change the file
plant() {
    cp "$src/$1" "$src/$1.clean"
    sed -i "$2" "$src/$1"
    if cmp -s "$src/$1" "$src/$1.clean"; then
        echo "floor_faults: $FAULT left $1 unchanged"
        exit 1
    fi
    rm "$src/$1.clean"
}

FAULT=$1
case $FAULT in
    max_as_ge)
        plant wiener_gain.sv 's/upper_bits > in_floor\[7:1\]/upper_bits >= in_floor[7:1]/' ;;
    select_stuck)
        plant wiener_gain.sv 's/assign upper_above    = .*/assign upper_above    = 1'"'"'b1;/' ;;
    quiet_gain_zero)
        plant wiener_gain.sv '0,/gain_next = in_floor;/s//gain_next = 8'"'"'d0;/' ;;
    take_bypass)
        plant line_sequencer.sv 's/pair_floor <= start_floor;/pair_floor <= cfg_gain_floor;/' ;;
    strobe_ignored)
        plant axi_regfile.sv '/AddrGainFloor: begin/,/end/s/if (axi_wstrb\[0\])/if (1'"'"'b1)/' ;;
    take_at_run)
        plant line_sequencer.sv 's/if (decision_first) begin/if (pair_run) begin/
            s/pair_shift <= start_shift;/pair_shift <= cfg_out_shift;/
            s/pair_floor <= start_floor;/pair_floor <= cfg_gain_floor;/' ;;
    *)
        echo "floor_faults: unknown fault $FAULT"
        exit 1 ;;
esac
echo "floor_faults: $FAULT planted"
