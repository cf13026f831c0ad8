#!/usr/bin/env bash
# =============================================================================
# routed_picture.sh : routed layout picture of the README
# =============================================================================

# The flow's final report draws the routed layout (final_routing.webp.png,
# a PNG despite its name); this reduces it to 640 pixels and 64 colours as
# doc/figures/jauja_bc_routed.png.

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
variant=${1:-base}
picture=$root/build/flow/reports/asap7/jauja_bc/$variant/final_routing.webp.png
[ -f "$picture" ] || { echo "routed_picture: no $picture; run the flow to its final report first"; exit 1; }
command -v convert >/dev/null || { echo "routed_picture: convert (ImageMagick) is not installed"; exit 1; }
convert "$picture" -resize 640x -colors 64 PNG8:"$root/doc/figures/jauja_bc_routed.png"
echo "routed_picture: doc/figures/jauja_bc_routed.png from $picture"
