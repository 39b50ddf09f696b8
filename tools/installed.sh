#!/bin/bash
# Exits 1 naming the first tool of the flow that is not on PATH.
for command in gatesyn laypnr poppy eqcheck signoff openroad; do
  if ! command -v $command > /dev/null; then
    echo "$command is not installed"
    exit 1
  fi
done
