#!/usr/bin/env bash
# ------------------------------------------------------------------
# drop_chain_flop.sh  deliberate test bug: chain 0 listed one flop short
# ------------------------------------------------------------------

# Removes the second flop of chain 0 from the listing, so the shift
# expects 985 stages and the opposite polarity where the netlist has 986.

set -euo pipefail

listing=build/flow/results/asap7/whipbird_sync/${1:-base}/scan_chains.lst
[ -f "$listing" ] || { echo "drop_chain_flop: no listing $listing" >&2; exit 1; }

awk '!(/^0 / && ++count == 2)' "$listing" > "$listing.short"
before=$(wc -l < "$listing")
after=$(wc -l < "$listing.short")
[ "$after" -eq $((before - 1)) ] || { echo "drop_chain_flop: chain 0 has fewer than two flops" >&2; exit 1; }
mv "$listing.short" "$listing"
echo "drop_chain_flop: removed one flop of chain 0 from $listing"
