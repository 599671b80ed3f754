#!/usr/bin/env bash
# The landing checks call these programs, which come with the machine image and are not installed here.
# Names given as arguments are checked in place of the list.
set -u

if [ $# -gt 0 ]; then
  tools=("$@")
else
  tools=(signoff verilator gatesyn laypnr eqcheck openroad)
fi

missing=0
for tool in "${tools[@]}"; do
  if path=$(command -v "$tool"); then
    echo "tool $tool: $path"
  else
    echo "missing tool: $tool"
    missing=$((missing + 1))
  fi
done

if [ "$missing" -ne 0 ]; then
  echo "tool check: $missing of ${#tools[@]} missing"
  exit 1
fi
echo "tool check: ${#tools[@]} found"
