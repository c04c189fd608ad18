# model: sru_alignment
# expect: row merged under another mask than it was striped with
s/^    if aligner.timer <= WINDOW & forall m : module_t do/    if forall m : module_t do/
