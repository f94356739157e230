# Drop the parasitics of every net whose name-map index ends in 0, about one net in ten
/^\*D_NET \*[0-9]*0 /,/^\*END/d
