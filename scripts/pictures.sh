#!/usr/bin/env bash
# ------------------------------------------------------------------
# pictures.sh  Placed, congestion and routed pictures of a kit
# ------------------------------------------------------------------
# usage: scripts/pictures.sh asap7|ihp PLACED_ODB CTS_ODB [ROUTED_GDS]
set -euo pipefail

kit=$1
placed_odb=$2
cts_odb=$3
routed_gds=${4:-}

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
images=${IMAGES:-$root/doc/images}
openroad="openroad -threads 2 -no_init -no_splash -exit"

# Routing settings of each kit
case $kit in
    asap7)
        export FASTROUTE_TCL=$flow_home/platforms/asap7/fastroute.tcl
        export GRT_LAYERS_TCL=$root/flow/asap7/grt_layers.tcl
        export MIN_ROUTING_LAYER=M2     MAX_ROUTING_LAYER=M7     MIN_CLK_ROUTING_LAYER=M4 ;;
    ihp)
        export FASTROUTE_TCL=$flow_home/platforms/ihp-sg13g2/fastroute.tcl
        export GRT_LAYERS_TCL=$root/flow/ihp/grt_layers.tcl
        export MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 MIN_CLK_ROUTING_LAYER=Metal2 ;;
    *)
        echo "pictures: unknown kit '$kit'" >&2
        exit 1 ;;
esac

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$images"

# Placed picture
ODB=$placed_odb CSV=$scratch/cells.csv $openroad "$root/scripts/dump_cells.tcl" > "$scratch/cells.log"
test -s "$scratch/cells.csv" || { echo "pictures: no cells from $placed_odb" >&2; exit 1; }
"$python" "$root/scripts/layout_picture.py" "$scratch/cells.csv" "$images/ortalis_${kit}_placed.png"

# Congestion map
ODB=$cts_odb CSV=$scratch/gcells.csv $openroad "$root/scripts/congestion_map.tcl" > "$scratch/gcells.log" \
    || { tail -5 "$scratch/gcells.log" >&2; exit 1; }
grep "^congestion map:" "$scratch/gcells.log"
"$python" "$root/scripts/congestion_map.py" "$scratch/gcells.csv" "$images/ortalis_${kit}_congestion.png"

# Routed picture
if [ -n "$routed_gds" ]; then
    "$python" "$root/scripts/routed_picture.py" "$routed_gds" "$images/ortalis_${kit}_routed.png" "$kit"
else
    echo "pictures: no GDS given, routed picture left as it is"
fi
