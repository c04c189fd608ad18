# model: sru_alignment
# expect: row merged under another mask than it was striped with
s/^  RUNNING_AGE : BUFFER;/  RUNNING_AGE : BUFFER-1;/
