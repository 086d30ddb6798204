#!/usr/bin/env bash
# usage: scripts/base_equivalence.sh [NETLIST [REFERENCE]]
# REFERENCE is release 1.4's synthesized netlist, rebuilt from 0df99e1 when absent.
set -u
[ $# -ge 1 ] && netlist=$(realpath -m "$1")
[ $# -ge 2 ] && reference=$(realpath -m "$2")
cd "$(dirname "$0")/.."

netlist=${netlist:-build/flow/synth.v}
reference=${reference:-build/equivalence/release/build/flow/synth.v}
work=${EQUIVALENCE_WORK:-build/equivalence}
release=0df99e1
threads=${NUM_CORES:-4}
proof_seconds=${PROOF_SECONDS:-1800}

fail() {
  echo "base_equivalence: FAIL $*"
  exit 1
}

for tool in git make yosys yosys-abc timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work" || fail "can't create $work"

# release netlist
if [ ! -f "$reference" ]; then
  checkout=$work/release
  echo "base_equivalence: building release $release in $checkout"
  rm -rf "$checkout" "$work/release_build"
  git clone -q . "$checkout" || fail "can't clone the repository"
  git -C "$checkout" checkout -q $release || fail "can't check out $release"
  mkdir -p "$work/release_build"
  ln -s "$(realpath "$work/release_build")" "$checkout/build"
  make -C "$checkout" synth FLOW_BUILD=build/flow NUM_CORES=$threads > "$work/release_synth.log" 2>&1 \
    || fail "synthesis of $release failed, see $work/release_synth.log"
  reference=$checkout/build/flow/synth.v
  [ -f "$reference" ] || fail "synthesis of $release left no $reference"
fi

echo "base_equivalence: $netlist against $reference"

# text without attributes, which carry only source paths and lines
grep -v '^ *(\*.*\*) *$' "$netlist" > "$work/netlist.txt"
grep -v '^ *(\*.*\*) *$' "$reference" > "$work/reference.txt"
if cmp -s "$work/netlist.txt" "$work/reference.txt"; then
  echo "base_equivalence: PASS, the netlists are equal in text" \
    "($(grep -cE '^  ([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fake[a-z0-9_]+) ' "$work/netlist.txt") instances)"
  exit 0
fi

for side in netlist reference; do
  grep -oE '^  [A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$work/$side.txt" | sort | uniq -c > "$work/$side.cells"
done
echo "base_equivalence: the text differs; cells $(awk '{n += $1} END {print n}' "$work/netlist.cells")" \
  "against $(awk '{n += $1} END {print n}' "$work/reference.cells")"

# Formal check. Every flop, clock gate and macro is cut out and its pins become
# ports named after its instance, so the two netlists must hold the same
# instances by name, and each input of each one must be the same function of the
# ports and cut outputs. That implies equal behaviour from any equal state.
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
sequential=$(ls $libs/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_2*.lib* 2> /dev/null | tr '\n' ' ')
combinational=$(ls $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib* 2> /dev/null | tr '\n' ' ')
macros="$libs/fakeregfile_128x64.lib $libs/fakeregfile_64x64.lib $libs/fakeram_256x64.lib"
[ $(echo $sequential | wc -w) -eq 3 ] || fail "sequential Liberty files not found in $libs"
[ $(echo $combinational | wc -w) -eq 12 ] || fail "combinational Liberty files not found in $libs"
for file in $macros; do
  [ -f $file ] || fail "no $file"
done

# Both netlists carry a top attribute, which would let hierarchy drop one of them.
cat > "$work/miter.ys" << EOF
read_liberty -lib $sequential
read_liberty -lib $macros
read_liberty $combinational
read_verilog $reference
rename otley_vsr reference
read_verilog $netlist
rename otley_vsr netlist
setattr -mod -unset top
hierarchy -check
flatten reference netlist
delete t:TAPCELL* t:FILLER* t:DECAP*
expose -evert t:*_ASAP7_* t:fake*
select -assert-none t:*_ASAP7_* t:fake*
check -assert reference netlist
miter -equiv -flatten reference netlist miter
hierarchy -top miter
techmap
opt_clean
aigmap
write_aiger $work/miter.aig
EOF
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 \
  || fail "no miter, the netlists may differ in ports or in flop, clock-gate or macro instances (see $work/miter.log)"

timeout $proof_seconds yosys-abc -c "read $work/miter.aig; strash; iprove" > "$work/proof.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the proof ran past $proof_seconds s, undecided"
if grep -q '^UNSATISFIABLE' "$work/proof.log"; then
  echo "base_equivalence: PASS, proved equivalent ($(grep -o 'Time = .*' "$work/proof.log"))"
  exit 0
fi
grep -q '^SATISFIABLE' "$work/proof.log" && fail "the netlists are not equivalent, see $work/proof.log"
fail "the proof ended undecided (exit $status), see $work/proof.log"
