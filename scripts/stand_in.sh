# STAND-IN RTL
# Sourced by the bad-input scripts of the bench, after they set $out.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# stand_in NAME FILE OLD NEW writes rtl/FILE with the one line OLD replaced by NEW
stand_in() {
  mkdir -p "$out/$1"
  python3 - "rtl/$2" "$out/$1/$2" "$3" "$4" <<'PY'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"FAIL {old!r} is not found once in {source}")
open(target, "w").write(text.replace(old, new))
PY
}

# BUILDS
# Each build spends most of its time on one large file, so builds run side by
# side with one compile job each. build NAME [FILE] takes FILE from NAME's stand-in.
build() {
  local rtl_files=$files
  mkdir -p "$out/$1"
  [ -z "${2:-}" ] || rtl_files=$(echo "$files" | sed "s|rtl/$2|$out/$1/$2|")
  RTL_FILES=$rtl_files OUT=$out/$1 VERILATOR_FLAGS="-j 1" scripts/run_bench.sh --build > "$out/$1/build.txt" 2>&1
}
