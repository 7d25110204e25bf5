#!/bin/sh
# tools/lec.sh NETLIST FOLDER: proves the netlist equal to the RTL that synthesis read
# in $SYNTH_OUT, and exits with the checker's own status
set -eu
netlist=$1
folder=$2
synth=${SYNTH_OUT:?SYNTH_OUT must name the synthesis folder}
root=$(pwd)

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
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
  $(cat "$synth/rtl.f") > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  echo "the reference could not be written"
  exit 1
}

# netlist and the stages of the synthesis run that made it
cp "$root/$netlist" "$work/in/net.v"
list=$(for lib in $libraries $macros; do printf "'%s', " "$lib"; done)
sed "s|@LIBERTY@|${list%, }|" "$root/tools/lec.yaml" > "$work/job.yaml"

# A run with inferred clock gates leaves hints, stages included, and the job then
# proves each gate as the enable of its registers.
if [ -d "$root/$synth/hints" ]; then
  cp -r "$root/$synth/hints" "$work/in/stages"
  echo "clock_gates: as_enables" >> "$work/job.yaml"

  # The checker takes no inferred gate for an enable behind a regional gate whose
  # clock comes through logic, here the root muxes, and then finds no relation
  # between the registers. Both designs therefore get their root muxes as buffers
  # of the functional clock, once each is found wired as in the RTL, and scan_mode
  # is held at 0.
  for design in ref.v net.v; do
    python3 "$root/tools/lec_clock_roots.py" "$work/in/$design" || {
      echo "the root clock muxes of $design are not wired as in the RTL"
      exit 5
    }
  done
  sed -i 's/^constants: {\(.*\)}$/constants: {\1, scan_mode: 0}/' "$work/job.yaml"
  grep -q "^constants: {.*scan_mode: 0}$" "$work/job.yaml" || {
    echo "the job holds no constants line to add scan_mode to"
    exit 5
  }
else
  cp -r "$root/$synth/stages" "$work/in/stages"
fi

cd "$work"
status=0
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out || tail -20 eqcheck.out
echo "equivalence check took $(( $(date +%s) - start )) s, exit $status"
if [ "$status" -ne 0 ]; then
  echo "equivalence check failed (exit 0 is the only pass)"
fi
exit "$status"
