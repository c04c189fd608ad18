# model: sru_alignment
# expect: row merged under another mask than it was striped with
s/^  ALL_MISSED_REALIGN : 1;/  ALL_MISSED_REALIGN : 0;/
