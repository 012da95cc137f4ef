#!/usr/bin/env bash
# Looks for every command and Python module that make signoff uses
set -uo pipefail

missing=0
found_commands=0

# Open tools and shell tools
# The signoff command runs openroad itself. Verilator builds each bench with
# c++, and its own front end is Perl.
commands=(
  signoff openroad klayout
  verilator c++ perl
  sby yosys yosys-smtbmc yices-smt2
  bc patch taskset tar gunzip cmp awk xargs timeout sha256sum
)

# The team's tools, from tools/tools.mk
if [ -z "${TOOL_COMMANDS:-}" ]; then
  echo "preflight: TOOL_COMMANDS is empty, run it as make preflight"
  exit 1
fi
read -r -a team_commands <<< "$TOOL_COMMANDS"

for command in "${commands[@]}" "${team_commands[@]}"; do
  if command -v "$command" > /dev/null; then
    found_commands=$((found_commands + 1))
  else
    echo "preflight: missing command $command"
    missing=$((missing + 1))
  fi
done

# Flow scripts' platform and the GDS merge scripts
for path in platforms/asap7 util/def2stream.py util/generate_klayout_tech.py; do
  if [ -z "${FLOW_HOME:-}" ] || [ ! -e "$FLOW_HOME/$path" ]; then
    echo "preflight: missing \$FLOW_HOME/$path (FLOW_HOME=${FLOW_HOME:-unset})"
    missing=$((missing + 1))
  fi
done

# Python modules by interpreter
# python3 runs the model's tests and reads design.json, $PYTHON the scripts
# and $PYTHON_EXE the layout checks. Each module is imported, not only found,
# so a package that is present but breaks on import counts as missing.
script_modules="argparse bisect collections fnmatch glob gzip itertools json math os pathlib pytest random re struct sys zlib"
layout_modules="argparse bisect collections gzip math os re sys"

declare -A checked
interpreters=()
check_modules() {
  local python=$1 modules=$2 path absent status count=0
  path=$(command -v "$python") || {
    [ -n "${checked[missing $python]:-}" ] && return
    checked[missing $python]=1
    echo "preflight: missing command $python"
    missing=$((missing + 1))
    return
  }
  [ -n "${checked[$path $modules]:-}" ] && return
  checked[$path $modules]=1

  absent=$("$path" - $modules <<'EOF'
import importlib
import sys

for name in sys.argv[1:]:
    try:
        importlib.import_module(name)
    except Exception:
        print(name)
EOF
)
  status=$?
  if [ $status -ne 0 ]; then
    echo "preflight: $python ($path) could not import its modules (exit $status)"
    missing=$((missing + 1))
    return
  fi
  for name in $modules; do
    if printf '%s\n' "$absent" | grep -qx -- "$name"; then
      echo "preflight: missing Python module $name ($python, $path)"
      missing=$((missing + 1))
    else
      count=$((count + 1))
    fi
  done
  interpreters+=("$count under $path")
}

check_modules python3 "$script_modules"
check_modules "${PYTHON:-python3}" "$script_modules"
check_modules "${PYTHON_EXE:-python3}" "$layout_modules"

if [ $missing -gt 0 ]; then
  echo "preflight: $missing missing, nothing was built"
  exit 1
fi
modules_found=$(printf '%s, ' "${interpreters[@]}")
echo "preflight: all found: $found_commands commands, the flow's platform, Python modules ${modules_found%, }"
