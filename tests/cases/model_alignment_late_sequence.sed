# model: sru_alignment
# expect: row merged before the checks of its start
s/^  SEQUENCE_DELAY : .*;/  SEQUENCE_DELAY : 6;/
