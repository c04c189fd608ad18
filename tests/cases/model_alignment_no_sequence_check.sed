# model: sru_alignment
# expect: modules of a merged row come from different transmit rows
s/^  SEQUENCE_CHECK : 1;/  SEQUENCE_CHECK : 0;/
