#!/bin/bash
set -u
run=$(realpath -m "$1")
only=$2
shift 2
here=$(realpath "$(dirname "$0")")
threads=${THREADS:-4}
timeout=${GATE_MITER_TIMEOUT_S:-900}
start=$(date +%s)

rm -rf "$run"
mkdir -p "$run/src" "$run/units"

# sources, with each unit's own assertions kept as wires to assume, and the gate and macro wrappers replaced
for file in "$@"; do
  test -e "$here/$(basename "$file")" && continue
  python3 "$here/own_assertions.py" "$file" "$run/src/$(basename "$file")" || exit 1
done
cp "$here"/*.sv "$run/src/"

# leaf cells of the kit stay as boxes, whose outputs the miter shares between both copies
cells=
test -n "${GATE_MITER_CELL_LIB:-}" && cells="read_liberty -lib ${GATE_MITER_CELL_LIB};"

yosys -q -l "$run/elaborate.log" -p "$cells read_slang --best-effort-hierarchy --top cetu -G CAPTURE_DEPTH=${CAPTURE_DEPTH:-1} \
  $run/src/*.sv; hierarchy -top cetu; proc; write_json $run/design.json" > /dev/null \
  || { echo "equiv-gating: elaboration failed, see $run/elaborate.log"; exit 1; }

python3 "$here/miter.py" units --design "$run/design.json" --out "$run/units" --only "$only" > "$run/units.tsv" || exit 1
test -s "$run/units.tsv" || { echo "equiv-gating: no unit with a clock gate matches '$only'"; exit 1; }

# one flat copy and two miters of each distinct unit
for folder in "$run"/units/*/; do
  yosys -q -l "$folder/extract.log" -s "$folder/extract.ys" > /dev/null \
    || { echo "equiv-gating: extraction failed, see $folder/extract.log"; exit 1; }
  for mode in all hold; do
    python3 "$here/miter.py" build --design "$folder/unit.json" --mode $mode --timeout "$timeout" \
      > "$folder/$mode.txt" || exit 1
  done
done

# every gate against the free-running clock, and where some registers have no hold of their own, also only the
# gates whose registers do
for folder in "$run"/units/*; do
  echo "$folder/all"
  grep -q no_hold "$folder/gates.tsv" && ! grep -q ', 0 under test' "$folder/hold.txt" && echo "$folder/hold"
done | env -u MAKEFLAGS -u MFLAGS xargs -P "$threads" -I TASK sh -c 'cd TASK && sby -f miter.sby > sby.log 2>&1'

python3 "$here/miter.py" summary --run "$run" --seconds $(($(date +%s) - start)) --threads "$threads" --pending signoff/pending
