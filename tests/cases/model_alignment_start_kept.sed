# model: sru_alignment
# expect: modules of a merged row come from different transmit rows
s/^            withdraw := !good;/            withdraw := !good \& !aligner.provisional[m];/
