# model: sru_alignment
# expect: row merged under another mask than it was striped with
s/^  FIRST_ANNOUNCED : 1;/  FIRST_ANNOUNCED : 0;/
/^          aligner.first := m;/{
s/.*/          if has(part[m].detect_mask, m) then aligner.first := m; else aligner.sequence := 0; end;/
n
s/.*/          aligner.pending[m] := 0;/
}
