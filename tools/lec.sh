#!/bin/sh
# tools/lec.sh NETLIST FOLDER: proves the netlist equal to the RTL of build/mgw/synth/rtl.f
set -eu
netlist=$1
folder=$2
root=$(pwd)
build=$(dirname "$netlist")

mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"

libraries=""
for vt in R L SL; do
  for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libraries="$libraries $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group"
  done
done
macros="$PLATFORM_DIR/lib/NLDM/fakeregfile_64x64.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib"

# reference without the scan outputs, which the RTL ties low
lib_flags=""
for lib in $libraries $macros; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top mgw $lib_flags --blackbox fakeregfile_64x64 --blackbox fakeram_256x128 \
  --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  $(cat "$build/synth/rtl.f") > "$work/ref.log" 2>&1

cp "$root/$netlist" "$work/in/net.v"
cp -r "$root/$build/synth/stages" "$work/in/stages"
list=$(for lib in $libraries $macros; do printf "'%s', " "$lib"; done)
sed "s|@LIBERTY@|${list%, }|" "$root/tools/lec.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence check failed with exit $status (0 is the only pass)"
  exit 1
fi
