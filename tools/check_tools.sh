#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_tools.sh : the project's installed tools are on the path
# ----------------------------------------------------------------------------

missing=()
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad klayout; do
  command -v "$tool" > /dev/null || missing+=("$tool")
done

if [ ${#missing[@]} -gt 0 ]; then
  echo "missing tools: ${missing[*]}"
  exit 1
fi
echo "tools: all found"
