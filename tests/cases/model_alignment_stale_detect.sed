# model: sru_alignment
# expect: row merged under another mask than it was striped with
s/^    if aligner.phase = PERIOD - RUNNING_AGE then/    if false then/
s/^    if aligner.phase = PERIOD - BUFFER + 1 then/    if false then/
