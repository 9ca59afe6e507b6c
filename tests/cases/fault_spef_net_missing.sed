# ================================================================
# fault_spef_net_missing.sed  First internal net's parasitics deleted
# ================================================================
# Nets on a port are left, since the top's parasitics cover them in
# flat timing. The hold space marks the first internal net as taken.
/^\*D_NET /{
:block
N
/\n\*END/!b block
/\n\*P /b
x
/taken/{
x
b
}
s/.*/taken/
x
d
}
