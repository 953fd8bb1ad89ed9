#!/usr/bin/env bash
# Usage: scripts/decap_figures.sh. Runs the ngspice decks of the specification's Decoupling section and prints the
# capacitance of the decap cells and of the logic cells in each state, and the inverter delays at both supplies.
# Exits 2 when ngspice fails.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/.spiceinit" "$work/"
for deck in decap_capacitance supply_sensitivity cell_capacitance; do
    cp "tests/cases/decap/$deck.cir" "$work/"
    (cd "$work" && PDK=ihp-sg13g2 timeout 300 ngspice -b "$deck.cir" > "$deck.log" 2>&1) \
        || { echo "decap_figures: ngspice failed on $deck, see the log below"; tail -20 "$work/$deck.log"; exit 2; }
    if grep -qE '^Error' "$work/$deck.log"; then
        echo "decap_figures: ngspice reported an error in $deck"; grep -E '^Error' "$work/$deck.log"; exit 2
    fi
    grep -E '^(c4|c8|tr|tf|cap|flop) ' "$work/$deck.log" || { echo "decap_figures: no figures from $deck"; exit 2; }
done
