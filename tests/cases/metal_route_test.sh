#!/bin/sh
# routes a small rewiring of release 1.3's top through the metal-only stage:
# rewire, route in a scratch session, splice, and check the spliced DEF
set -e
work=${1:?usage: metal_route_test.sh WORK_FOLDER}
release=${RELEASE_BUILD:-$(cd "$(dirname "$0")/../.." && pwd)/build}
router=${ROUTER:?set ROUTER to the router command, as make metal-route-case does}
here=$(cd "$(dirname "$0")" && pwd)
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
export METAL_LEFS="$lef/sg13g2_tech.lef $lef/sg13g2_stdcell.lef \
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
$release/bb_band/views/bb_band.lef"
mkdir -p "$work"
cd "$work"

METAL_SOURCE_DEF=$release/scafell_bb/final.def METAL_DEF=rewired.def METAL_NETS=nets.txt \
  $router "$here/metal_route_rewire.tcl" > rewire.log 2>&1

METAL_DEF=rewired.def METAL_NETS=nets.txt METAL_LAYERS=Metal1-Metal4 METAL_OUT=routed.def METAL_REPORTS=. \
  $router "$here/../../flow/scripts/metal_route.tcl" > route.log 2>&1

python3 "$here/../../scripts/metal_splice.py" --def rewired.def --routed routed.def --nets nets.txt \
  --lef "$lef/sg13g2_tech.lef" --layers Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 \
  --reference "$release/scafell_bb/final.def" --report splice.txt --out final.def

METAL_DEF=final.def METAL_REPORTS=. $router "$here/../../flow/scripts/metal_check.tcl" > check.log 2>&1
grep FLW-012 route.log check.log
