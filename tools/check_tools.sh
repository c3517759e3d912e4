#!/bin/bash
# Design tools on this machine

missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if path=$(command -v "$tool"); then
    echo "found $tool: $path"
  else
    echo "missing tool: $tool"
    missing=$((missing + 1))
  fi
done
if [ "$missing" -gt 0 ]; then
  echo "tool check: $missing of the design tools missing"
  exit 1
fi
echo "tool check: all design tools found"
