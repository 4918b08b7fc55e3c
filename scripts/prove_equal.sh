#!/usr/bin/env bash
# =============================================================================
# prove_equal.sh    Changed RTL modules proven equal to a base
# =============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
base=${PROVE_BASE:-}
out=
threads=4
time_limit=1800
depth=12
reset_cycles=1
intended=()
fault=0

fail() {
  echo "prove_equal: FAIL ($*)"
  exit 1
}

usage() {
  echo "usage: scripts/prove_equal.sh --base COMMIT --out DIR [--threads N] [--timeout S] [--depth N]"
  echo "                              [--reset-cycles N] [--intended MODULE]... [--fault]"
  echo "  --base          commit whose modules are the reference (default \$PROVE_BASE)"
  echo "  --out           work folder"
  echo "  --threads       solver processes at once (default 4)"
  echo "  --timeout       seconds for the proofs of one module in one place (default 1800)"
  echo "  --depth         steps of the bounded and inductive proofs of the miter (default 12)"
  echo "  --reset-cycles  clock cycles that the reset inputs are held at the start (default 1)"
  echo "  --intended      a module whose function changes on purpose: it must differ from the"
  echo "                  base, and it is left out of the proofs (repeat for each module)"
  echo "  --fault         register cdeq_regen.regenerating a cycle late in a copy and expect a FAIL"
}

# Arguments
while [ $# -gt 0 ]; do
  case $1 in
    --base)         base=${2:-}; shift ;;
    --out)          out=${2:-}; shift ;;
    --threads)      threads=${2:-}; shift ;;
    --timeout)      time_limit=${2:-}; shift ;;
    --depth)        depth=${2:-}; shift ;;
    --reset-cycles) reset_cycles=${2:-}; shift ;;
    --intended)     [ -n "${2:-}" ] || fail "--intended needs a module"; intended+=("$2"); shift ;;
    --fault)        fault=1 ;;
    --help)         usage; exit 0 ;;
    *)              usage; fail "unknown argument $1" ;;
  esac
  shift
done
for number in "$threads" "$time_limit" "$depth" "$reset_cycles"; do
  [[ $number =~ ^[1-9][0-9]*$ ]] || fail "'$number' is not a positive number"
done
[ "$reset_cycles" -le 100 ] || fail "--reset-cycles above 100"
[ -n "$base" ] || fail "no base commit, give --base or PROVE_BASE"
[ -n "$out" ] || fail "no work folder, give --out"

# -----------------------------------------------------------------------------
# Tools and base
# -----------------------------------------------------------------------------

for tool in git yosys eqy sby yosys-smtbmc yices-smt2 python3 timeout awk sha256sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
yosys -q -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no read_slang"
cell_lib=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
[ -f "$cell_lib" ] || fail "missing $cell_lib"

# Base commit and work folder
cd "$root"
base_hash=$(git rev-parse --verify --quiet "$base^{commit}") \
  || fail "base $base is not a commit of this repository"

mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
rm -rf "$out/gold" "$out/gate" "$out/modules" "$out/elaborate" "$out/units" "$out/summary.txt"
mkdir -p "$out/elaborate" "$out/units"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Gold from the base commit, gate from the working tree with its uncommitted
# and untracked files
base_files=$(git ls-tree -r --name-only "$base_hash" -- rtl models designs) \
  || fail "cannot list rtl, models and designs of $base_hash"
for file in $base_files; do
  case $file in
    *.sv|*.json)
      mkdir -p "$out/gold/$(dirname "$file")"
      git show "$base_hash:$file" > "$out/gold/$file" || fail "cannot read $file of $base_hash"
      ;;
  esac
done

for file in $(find rtl models -name '*.sv'; ls designs/*.json); do
  mkdir -p "$out/gate/$(dirname "$file")"
  cp "$file" "$out/gate/$file" || fail "cannot copy $file"
done

# Fault copy
if [ $fault -eq 1 ]; then
  fault_edit=tests/faults/regen_status_late.sed
  fault_file=rtl/cdeq_regen.sv
  [ -f "$fault_edit" ] || fail "missing $fault_edit"
  sed -i -f "$fault_edit" "$out/gate/$fault_file"
  cmp -s "$fault_file" "$out/gate/$fault_file" && fail "fault edit did not apply to $fault_file"
  echo "prove_equal: fault run, $fault_edit applied to a copy of $fault_file"
fi

# -----------------------------------------------------------------------------
# Changed modules
# -----------------------------------------------------------------------------

# Each module's text, from its module line to its endmodule, is compared on
# its own, so a module may move between files. Text outside modules (a
# package or a macro) could change a module without changing its text, so
# any change there fails the check.
split_modules() {
  local side=$1
  mkdir -p "$out/modules/$side"
  touch "$out/modules/$side/outside.txt"
  find "$out/$side/rtl" -name '*.sv' | sort | xargs awk -v folder="$out/modules/$side" '
    FNR == 1 { inside = 0 }
    !inside && /^[ \t]*module[ \t]/ {
      name = $0
      sub(/^[ \t]*module[ \t]+((automatic|static)[ \t]+)?/, "", name)
      sub(/[^A-Za-z0-9_].*$/, "", name)
      if (name in seen) {
        print "module " name " is defined twice" > "/dev/stderr"
        bad = 1
      }
      seen[name] = 1
      inside = 1
      file = folder "/" name ".sv"
    }
    inside { print > file }
    !inside && !/^[ \t]*(\/\/.*)?$/ { print > (folder "/outside.txt") }
    inside && /^[ \t]*endmodule/ { inside = 0; close(file) }
    END { exit bad }'
}

split_modules gold || fail "cannot split the modules of $base_hash"
split_modules gate || fail "cannot split the modules of the working tree"
cmp -s <(sort "$out/modules/gold/outside.txt") <(sort "$out/modules/gate/outside.txt") \
  || fail "text outside modules in rtl differs from $base_hash, see $out/modules/*/outside.txt"

# Changed, removed and new modules
changed=()
removed=()
added=()
for file in "$out"/modules/gold/*.sv; do
  name=$(basename "$file" .sv)
  if [ ! -f "$out/modules/gate/$name.sv" ]; then
    removed+=("$name")
  elif ! cmp -s "$file" "$out/modules/gate/$name.sv"; then
    changed+=("$name")
  fi
done
for file in "$out"/modules/gate/*.sv; do
  name=$(basename "$file" .sv)
  [ -f "$out/modules/gold/$name.sv" ] || added+=("$name")
done

# Modules changed on purpose leave the proofs. Each must still be a changed
# module, so that a stale entry can't hide a later edit elsewhere.
kept=()
for name in "${changed[@]}"; do
  [[ " ${intended[*]} " == *" $name "* ]] || kept+=("$name")
done
for name in "${intended[@]}"; do
  [[ " ${changed[*]} " == *" $name "* ]] \
    || fail "$name is listed as changed on purpose but does not differ from $base_hash"
done
if [ ${#intended[@]} -gt 0 ]; then
  echo "prove_equal: changed on purpose, not proven: ${intended[*]}"
fi
changed=("${kept[@]}")

if [ ${#changed[@]} -eq 0 ] && [ ${#added[@]} -eq 0 ] && [ ${#removed[@]} -eq 0 ]; then
  echo "prove_equal: PASS, 0 modules changed against base $base_hash" \
    "besides ${#intended[@]} changed on purpose (${intended[*]:-none})" | tee "$out/summary.txt"
  exit 0
fi
echo "prove_equal: modules changed against base $base_hash: ${#changed[@]} (${changed[*]:-none})"
[ ${#added[@]} -gt 0 ] && echo "prove_equal: new modules: ${added[*]}"
[ ${#removed[@]} -gt 0 ] && echo "prove_equal: removed modules: ${removed[*]}"

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

# The top of every design file is elaborated with its hierarchy kept, so that
# a changed module is proven in each parameter setting that the designs use,
# and once more alone with its defaults. SRAM wrappers (modules that instance
# a macro of models/) are black boxes unless they changed; the macros and
# library cells always are. Each module's netlist is written with its
# internal names numbered, so that equal netlists give equal text.
for side in gold gate; do
  tops=$(python3 -c 'import json, sys
for name in sys.argv[1:]:
    print(json.load(open(name))["top"])' "$out/$side"/designs/*.json) \
    || fail "cannot read the design files of the $side side"
  macros=$(awk '/^[ \t]*module[ \t]/ { sub(/^[ \t]*module[ \t]+/, ""); sub(/[^A-Za-z0-9_].*$/, ""); print }' \
    "$out/$side"/models/*.sv | paste -sd '|')
  [ -n "$macros" ] || fail "no macro models in models/ of the $side side"

  # Tops and black boxes
  options=()
  for name in $(printf '%s\n' $tops "${changed[@]}" | sort -u); do
    options+=(--top "$name")
  done
  for file in $(grep -lE "^[[:space:]]*($macros)[[:space:]]" "$out/modules/$side"/*.sv); do
    name=$(basename "$file" .sv)
    [[ " ${changed[*]} " == *" $name "* ]] || options+=(--blackboxed-module "$name")
  done

  cat > "$out/elaborate/$side.ys" <<EOF
read_verilog -lib -sv $(echo "$out/$side"/models/*.sv)
read_liberty -lib $cell_lib
read_slang --keep-hierarchy ${options[*]} $(find "$out/$side/rtl" -name '*.sv' | sort | tr '\n' ' ')
EOF
  cat "$out/elaborate/$side.ys" - > "$out/elaborate/${side}_list.ys" <<EOF
tee -q -o $out/elaborate/$side.modules select -list-mod *
rename -enumerate
setattr -unset src
setattr -mod -unset src
write_rtlil -selected $out/elaborate/$side.key
EOF
  timeout "$time_limit" yosys -q -l "$out/elaborate/$side.log" "$out/elaborate/${side}_list.ys" > /dev/null 2>&1 \
    || fail "yosys could not elaborate the $side side, see $out/elaborate/$side.log"
done

# -----------------------------------------------------------------------------
# Places and black boxes
# -----------------------------------------------------------------------------

# A changed module is proven at each instance path that both sides elaborate.
# A path on one side only, and every path of a new or removed module, must lie
# inside a proven place, whose proof then covers it. Below a proven place, a
# subtree whose netlists are equal on both sides becomes a black box of both;
# it is named by its netlists, so equal places are proven once.
python3 - "$out" "${changed[*]}" "${added[*]}" "${removed[*]}" \
  > "$out/elaborate/places.txt" 2> "$out/elaborate/places.err" <<'EOF'
import hashlib
import re
import sys

out = sys.argv[1]
changed, added, removed = (set(text.split()) for text in sys.argv[2:5])


def read_side(side):
    places = {}
    for line in open(f"{out}/elaborate/{side}.modules"):
        full = line.strip()
        if full:
            module, _, path = full.partition("$")
            places[path or module] = (module, full)
    texts = {}
    name = None
    for line in open(f"{out}/elaborate/{side}.key"):
        match = re.match(r"module \\(\S+)$", line)
        if match:
            name = match.group(1)
            texts[name] = []
        elif name:
            texts[name].append(line)
            if line.strip() == "end":
                name = None
    return places, texts


def own_key(path, full, texts):
    # Children's module names hold their paths, which are made relative, and
    # memory names hold a global count, which is renumbered
    text = "".join(texts[full]).replace("$" + path + ".", "$.")
    names = {}
    text = re.sub(r"\$auto\$[^\s\"]*", lambda match: names.setdefault(match.group(0), f"$auto{len(names)}"), text)
    return hashlib.sha256(text.encode()).hexdigest()


def deep_keys(places, texts):
    keys = {}
    for path, (module, full) in places.items():
        parts = [module, own_key(path, full, texts)]
        for other in sorted(places):
            if other.startswith(path + "."):
                parts.append(other[len(path):] + own_key(other, places[other][1], texts))
        keys[path] = hashlib.sha256(" ".join(parts).encode()).hexdigest()[:12]
    return keys


gold, gold_texts = read_side("gold")
gate, gate_texts = read_side("gate")
gold_keys = deep_keys(gold, gold_texts)
gate_keys = deep_keys(gate, gate_texts)
same = {path for path in gold if path in gate and gold_keys[path] == gate_keys[path]}

units = []
for name in sorted(changed):
    paths = [path for path, (module, full) in gold.items() if module == name]
    for path in sorted(paths, key=lambda path: (path != name, path)):
        if path in gate and gate[path][0] == name:
            units.append(path)
if not units:
    sys.exit("no changed module is elaborated on both sides")

for side, places in (("gold", gold), ("gate", gate)):
    for path, (module, full) in places.items():
        if module in changed | added | removed:
            if not any(path == unit or path.startswith(unit + ".") for unit in units):
                sys.exit(f"{module} at {path} of the {side} side lies in no proven place")
for name in added:
    if not any(module == name for module, full in gate.values()):
        sys.exit(f"new module {name} is instanced nowhere, so nothing compares it with the base")

for index, unit in enumerate(units, 1):
    module, full = gold[unit]
    print("unit", index, module, unit, full)
    below = sorted(path for path in same if path.startswith(unit + "."))
    boxes = set()
    for path in below:
        if not any(path.startswith(other + ".") for other in below):
            box = gold[path][0] + "__box_" + gold_keys[path]
            print("box", index, gold[path][1], box, "again" if box in boxes else "first")
            boxes.add(box)
EOF
[ $? -eq 0 ] || fail "$(tail -1 "$out/elaborate/places.err")"

# -----------------------------------------------------------------------------
# Proof netlists
# -----------------------------------------------------------------------------

# Each place is flattened into one netlist per side, once with its equal
# subtrees as black boxes and once without. Initial values are dropped as in
# synthesis, the RTL's own assertions are left out, and memories become
# registers with their contents.
select_name() {
  printf '%s' "$1" | sed 's/[][*?]/\\&/g'
}

for side in gold gate; do
  {
    cat "$out/elaborate/$side.ys"
    while read -r kind index module path full; do
      [ "$kind" = unit ] || continue
      folder=$(printf '%s/units/%03d' "$out" "$index")
      mkdir -p "$folder/boxed" "$folder/flat"
      echo "$module $path" > "$folder/place.txt"
      for variant in boxed flat; do
        echo "design -push-copy"
        echo "hierarchy -top $full"
        if [ $variant = boxed ]; then
          awk -v unit="$index" '$1 == "box" && $2 == unit { print $3, $4, $5 }' "$out/elaborate/places.txt" \
            | while read -r box_full box_name occurrence; do
                if [ "$occurrence" = first ]; then
                  echo "blackbox $(select_name "$box_full")"
                  echo "rename $box_full $box_name"
                fi
                echo "chtype -map $box_full $box_name"
              done
        fi
        echo "proc"
        echo "setattr -unset init"
        echo "chformal -remove"
        echo "delete t:\$print"
        echo "flatten -noscopeinfo"
        echo "memory_map"
        echo "opt_clean"
        echo "rename -top $module"
        echo "write_rtlil $folder/$variant/$side.il"
        echo "rename -enumerate"
        echo "setattr -unset src"
        echo "setattr -mod -unset src"
        echo "select $module"
        echo "write_rtlil -selected $folder/$variant/$side.key"
        echo "design -pop"
      done
    done < "$out/elaborate/places.txt"
  } > "$out/elaborate/${side}_units.ys"
  timeout "$time_limit" yosys -q -l "$out/elaborate/${side}_units.log" "$out/elaborate/${side}_units.ys" \
    > /dev/null 2>&1 || fail "yosys could not write the $side proof netlists, see $out/elaborate/${side}_units.log"
done

# Places with the same netlists on both sides are proven once
declare -A first_of
proofs=()
for folder in "$out"/units/*; do
  key=$(cat "$folder/boxed/gold.key" "$folder/boxed/gate.key" | grep -v '^autoidx' | sha256sum | cut -c1-16)
  if [ -n "${first_of[$key]:-}" ]; then
    echo "${first_of[$key]}" > "$folder/same_as.txt"
  else
    first_of[$key]=$folder
    proofs+=("$folder")
  fi
done

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# Black-box instances become ports: their outputs are inputs that gold and
# gate share, their inputs are outputs that must be equal. Registers of the
# same name on both sides become outputs too, for the miter's invariants.
write_parts() {
  local folder=$1
  local module=$2
  cat > "$folder/parts.ys" <<EOF
read_rtlil $folder/gate.il
hierarchy -top $module
tee -q -o $folder/gate.ports portlist
expose -evert -sep __ c:* t:\$* %d
tee -q -o $folder/gate.boxed portlist
write_rtlil $folder/gate_boxed.il
tee -q -o $folder/gate.registered select -list o:* %ci1 t:\$*ff* t:\$dlatch* %u %i %co1 o:* %i
rename -top gate
design -stash gate_side
read_rtlil $folder/gold.il
hierarchy -top $module
tee -q -o $folder/gold.ports portlist
expose -evert -sep __ c:* t:\$* %d
tee -q -o $folder/gold.boxed portlist
write_rtlil $folder/gold_boxed.il
tee -q -o $folder/gold.registered select -list o:* %ci1 t:\$*ff* t:\$dlatch* %u %i %co1 o:* %i
rename -top gold
design -copy-from gate_side -as gate gate
expose -shared -dff gold/w:* gate/w:* %u gold/w:\$* gate/w:\$* %u %d
tee -q -o $folder/gold.all portlist gold
tee -q -o $folder/gate.all portlist gate
write_rtlil $folder/parts.il
EOF
  timeout "$time_limit" yosys -q -l "$folder/parts.log" "$folder/parts.ys" > /dev/null 2>&1
}

# Miter from reset
# Inputs are shared. The reset inputs (named rst or reset, active low when the
# name has an _n part) are held for the first cycles, and with two or more
# clocks each clock rises once in each of those cycles. Registers of the same
# name and width start equal, as do outputs that a register drives on both
# sides; all other registers start free. Outputs and black-box inputs are
# compared in every cycle from the last reset edge on.
write_harness() {
  local folder=$1
  local invariants=$2
  local multiclock=$3
  awk -v invariants="$invariants" -v reset_cycles="$reset_cycles" -v multiclock="$multiclock" '
    function width(range,    bounds) {
      split(substr(range, 2, length(range) - 2), bounds, ":")
      return bounds[1] - bounds[2] + 1
    }
    function comma(position, total) { return position < total ? "," : "" }

    FILENAME ~ /registered$/ { sub(/^[^\/]*\//, ""); registered[$0]++ }
    FILENAME ~ /gold.boxed$/ && $1 == "input" { inputs[++input_count] = $3; input_width[input_count] = width($2) }
    FILENAME ~ /gold.boxed$/ && $1 == "output" {
      is_output[$3] = 1
      outputs[++output_count] = $3
      output_width[output_count] = width($2)
    }
    FILENAME ~ /gold.all$/ && $1 == "output" && !($3 in is_output) {
      gold_width[$3] = width($2)
      gold_names[++gold_count] = $3
    }
    FILENAME ~ /gate.all$/ && $1 == "output" && !($3 in is_output) {
      gate_width[$3] = width($2)
      gate_names[++gate_count] = $3
      gate_position[$3] = gate_count
    }

    END {
      split(invariants, list, " ")
      for (i in list) checked[list[i]] = 1
      window = multiclock ? 2 * reset_cycles : reset_cycles

      print "module prove_top ("
      for (i = 1; i <= input_count; i++)
        printf "  input logic [%d:0] input_%d%s\n", input_width[i] - 1, i, comma(i, input_count)
      print ");"
      print ""
      print "  logic [7:0] step = 8'\''d0;"
      print ""
      print "  always @($global_clock) begin"
      print "    if (step != 8'\''d255) step <= step + 8'\''d1;"
      print "  end"
      print ""
      for (i = 1; i <= output_count; i++)
        printf "  logic [%d:0] gold_output_%d, gate_output_%d;\n", output_width[i] - 1, i, i
      for (i = 1; i <= gold_count; i++) printf "  logic [%d:0] gold_register_%d;\n", gold_width[gold_names[i]] - 1, i
      for (i = 1; i <= gate_count; i++) printf "  logic [%d:0] gate_register_%d;\n", gate_width[gate_names[i]] - 1, i

      for (side = 1; side <= 2; side++) {
        label = side == 1 ? "gold" : "gate"
        total = input_count + output_count + (side == 1 ? gold_count : gate_count)
        position = 0
        print ""
        printf "  %s u_%s (\n", label, label
        for (i = 1; i <= input_count; i++)
          printf "    .\\%s (input_%d)%s\n", inputs[i], i, comma(++position, total)
        for (i = 1; i <= output_count; i++)
          printf "    .\\%s (%s_output_%d)%s\n", outputs[i], label, i, comma(++position, total)
        for (i = 1; i <= (side == 1 ? gold_count : gate_count); i++)
          printf "    .\\%s (%s_register_%d)%s\n", side == 1 ? gold_names[i] : gate_names[i], label, i, comma(++position, total)
        print "  );"
      }

      print ""
      print "  always @* begin"
      printf "    if (step < 8'\''d%d) begin\n", window
      for (i = 1; i <= input_count; i++) {
        if (inputs[i] ~ /^(rst|reset)/)
          printf "      assume (input_%d == %s);\n", i, inputs[i] ~ /(^|_)n(_|$)/ ? "'\''0" : "'\''1"
        if (multiclock && inputs[i] ~ /^clk|clk$/)
          printf "      assume (input_%d == step[0]);\n", i
      }
      print "    end"
      print "    if (step == 8'\''d0) begin"
      for (i = 1; i <= output_count; i++)
        if (registered[outputs[i]] == 2)
          printf "      start_output_%d: assume (gold_output_%d == gate_output_%d);\n", i, i, i
      for (i = 1; i <= gold_count; i++) {
        j = gate_position[gold_names[i]]
        if (j && gold_width[gold_names[i]] == gate_width[gold_names[i]])
          printf "      start_%d: assume (gold_register_%d == gate_register_%d);\n", i, i, j
      }
      print "    end"
      printf "    if (step >= 8'\''d%d) begin\n", multiclock ? window - 1 : window
      for (i = 1; i <= output_count; i++)
        printf "      output_%d: assert (gold_output_%d == gate_output_%d);\n", i, i, i
      for (i = 1; i <= gold_count; i++) {
        j = gate_position[gold_names[i]]
        if (j && (gold_names[i] in checked) && gold_width[gold_names[i]] == gate_width[gold_names[i]])
          printf "      register_%d: assert (gold_register_%d == gate_register_%d);\n", i, i, j
      }
      print "    end"
      print "  end"
      print ""
      print "endmodule"
    }' "$folder/gold.registered" "$folder/gate.registered" "$folder/gold.boxed" "$folder/gold.all" "$folder/gate.all" \
    > "$folder/harness.sv"
}

run_miter() {
  local folder=$1
  local round=$2
  local multiclock=$3
  local seconds=$4
  {
    echo "[options]"
    echo "mode prove"
    echo "depth $((depth * (multiclock + 1)))"
    [ "$multiclock" -eq 1 ] && echo "multiclock on"
    echo ""
    echo "[engines]"
    echo "smtbmc yices"
    echo ""
    echo "[script]"
    echo "read_rtlil parts.il"
    echo "read_verilog -formal -sv harness.sv"
    echo "prep -top prove_top"
    echo ""
    echo "[files]"
    echo "$folder/parts.il"
    echo "$folder/harness.sv"
  } > "$folder/miter_$round.sby"
  (cd "$folder" && timeout "$seconds" sby -f -j "$threads" "miter_$round.sby" > "miter_$round.log" 2>&1)
}

# One variant of one place: ports, eqy, then the miter if eqy leaves a
# partition open. Sets result and returns 0 on a proof.
prove() {
  local folder=$1
  local module=$2
  local deadline=$3
  local seconds status verdict open clocks multiclock invariants round failed step outputs registers

  # Ports and black boxes
  write_parts "$folder" "$module" || { result="FAIL, yosys could not prepare it, see $folder/parts.log"; return 1; }
  if ! cmp -s <(tail -n +2 "$folder/gold.ports") <(tail -n +2 "$folder/gate.ports"); then
    diff <(tail -n +2 "$folder/gold.ports") <(tail -n +2 "$folder/gate.ports") | grep '^[<>]' | head -10 \
      | sed 's/^</  base:/; s/^>/  now: /'
    result="FAIL, the port lists differ"
    return 1
  fi
  if ! cmp -s <(tail -n +2 "$folder/gold.boxed") <(tail -n +2 "$folder/gate.boxed"); then
    result="FAIL, the black-box instances differ, see $folder/gold.boxed and gate.boxed"
    return 1
  fi

  # Equivalence by matched names, on the netlists with the black boxes turned
  # into ports, since eqy leaves a boxed instance's inputs unchecked. Only
  # registers and ports keep their names: a partition at every named wire
  # gives the flat slice about 24,000 partitions, most of them single bits.
  cat > "$folder/equal.eqy" <<EOF
[gold]
read_rtlil $folder/gold_boxed.il
hierarchy -top $module
rename -hide w:* i:* o:* %u %d t:\$*ff* t:\$dlatch* %u %co1 w:* %i %d

[gate]
read_rtlil $folder/gate_boxed.il
hierarchy -top $module
rename -hide w:* i:* o:* %u %d t:\$*ff* t:\$dlatch* %u %co1 w:* %i %d

[strategy sat]
use sat
depth 5

[strategy sby]
use sby
depth $depth
engine smtbmc yices
EOF
  seconds=$((deadline - SECONDS))
  [ $seconds -gt 0 ] || { result="FAIL, out of time after $time_limit s"; return 1; }
  (cd "$folder" && timeout "$seconds" eqy -f -j "$threads" -d eqy equal.eqy > eqy.log 2>&1)
  status=$?
  [ $status -eq 124 ] && { result="FAIL, eqy timed out, $time_limit s for the place"; return 1; }
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$folder/eqy.log" | tail -1)
  case $verdict in
    PASS)
      result="PASS by eqy, $(grep -c 'Successfully proved equivalence of partition' "$folder/eqy.log") partitions"
      return 0
      ;;
    FAIL|UNKNOWN)
      open=$(sed -n 's/.*Failed to prove equivalence of partition \(.*\)$/\1/p' "$folder/eqy.log" | head -5 | paste -sd ' ')
      echo "prove_equal:   eqy left partitions open ($open), miter from reset"
      ;;
    *)
      result="FAIL, eqy ended without a verdict (exit $status), see $folder/eqy.log"
      return 1
      ;;
  esac

  # Registers of the same name are invariants of the k-induction. One that the
  # bounded proof refutes is dropped and the proof repeated, so that only the
  # outputs and black-box inputs decide.
  clocks=$(awk '$1 == "input" && ($3 ~ /^clk/ || $3 ~ /clk$/)' "$folder/gold.ports" | wc -l)
  multiclock=$([ "$clocks" -ge 2 ] && echo 1 || echo 0)
  invariants=$(comm -12 <(awk '$1 == "output" { print $3 }' "$folder/gold.all" | sort) \
                        <(awk '$1 == "output" { print $3 }' "$folder/gate.all" | sort) | paste -sd ' ')
  round=1
  while true; do
    seconds=$((deadline - SECONDS))
    [ $seconds -gt 0 ] || { result="FAIL, out of time after $time_limit s"; return 1; }
    write_harness "$folder" "$invariants" "$multiclock"
    run_miter "$folder" $round $multiclock $seconds
    status=$?
    verdict=$(awk '{ print $1 }' "$folder/miter_$round/status" 2> /dev/null)
    [ $status -eq 124 ] && verdict=TIMEOUT
    case $verdict in
      PASS)
        result="PASS by the miter from reset, depth $depth cycles, $(echo $invariants | wc -w) register invariants"
        return 0
        ;;
      FAIL)
        failed=$(sed -n 's/.*engine_0.basecase:.*Assert failed in prove_top: \([a-z]*_[0-9]*\).*/\1/p' \
          "$folder/miter_$round.log" | sort -u)
        step=$(grep -o 'engine_0.basecase:.*Checking assertions in step [0-9]*' "$folder/miter_$round.log" \
          | tail -1 | awk '{ print $NF }')
        outputs=$(for label in $failed; do
                    [[ $label == output_* ]] || continue
                    awk -v wanted="${label#output_}" '$1 == "output" && ++count == wanted { print $3 }' \
                      "$folder/gold.boxed"
                  done | paste -sd ' ')
        registers=$(for label in $failed; do
                      [[ $label == register_* ]] || continue
                      awk -v wanted="${label#register_}" '
                        NR == FNR { if ($1 == "output") is_output[$3] = 1; next }
                        $1 == "output" && !($3 in is_output) && ++count == wanted { print $3 }' \
                        "$folder/gold.boxed" "$folder/gold.all"
                    done | paste -sd ' ')
        if [ -n "$outputs" ]; then
          result="FAIL, $outputs differs from the base at step ${step:-?} of the trace from reset, $folder/miter_$round/engine_0/trace.vcd"
          return 1
        fi
        if [ -z "$registers" ]; then
          result="FAIL, the miter failed without a named output, see $folder/miter_$round.log"
          return 1
        fi
        invariants=$(for register in $invariants; do
                       [[ " $registers " == *" $register "* ]] || echo "$register"
                     done | paste -sd ' ')
        round=$((round + 1))
        ;;
      UNKNOWN)
        result="FAIL, undecided, the induction did not close at depth $depth cycles, see $folder/miter_$round.log"
        return 1
        ;;
      TIMEOUT)
        result="FAIL, the miter timed out, $time_limit s for the place"
        return 1
        ;;
      *)
        result="FAIL, sby ended without a verdict (exit $status), see $folder/miter_$round.log"
        return 1
        ;;
    esac
  done
}

# A proof with equal subtrees as black boxes holds for the whole place. If it
# fails, the flat netlists decide, since the place may rely on what a subtree
# does.
failures=0
for folder in "${proofs[@]}"; do
  read -r module path < "$folder/place.txt"
  places=$(grep -lx "$folder" "$out"/units/*/same_as.txt 2> /dev/null | wc -l)
  where="$module at $path"
  [ "$places" -gt 0 ] && where="$where and $places more places"
  start=$SECONDS
  deadline=$((SECONDS + time_limit))
  boxes=$(grep -c 'cell .*__box_' "$folder/boxed/gold.key")

  echo "prove_equal: $where, black boxes for equal subtrees: $boxes"
  result=
  if ! prove "$folder/boxed" "$module" $deadline; then
    echo "prove_equal:   $result"
    if [ "$boxes" -gt 0 ] && [[ $result != *"port lists differ"* ]]; then
      boxed_result=$result
      echo "prove_equal: $where, flat"
      if ! prove "$folder/flat" "$module" $deadline && [[ $boxed_result == *"differs from the base"* ]] \
        && [[ $result != *"differs from the base"* ]]; then
        result="$boxed_result, with the equal subtrees free; flat: ${result#FAIL, }"
      fi
    fi
  fi
  echo "prove_equal: $where: $result, $((SECONDS - start)) s" | tee -a "$out/summary.txt"
  [[ $result == PASS* ]] || failures=$((failures + 1))
done

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if [ $failures -gt 0 ]; then
  fail "$failures of ${#proofs[@]} proofs against base $base_hash failed, see $out/summary.txt"
fi
echo "prove_equal: PASS, modules changed against base $base_hash: ${#changed[@]}, proofs equal: ${#proofs[@]}" \
  | tee -a "$out/summary.txt"
