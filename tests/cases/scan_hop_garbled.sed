# One hop's slack unreadable and another hop untimed
3s/^\(hop \([^ ]* \)\{4\}\)[^ ]*/\1-nan-x/
4s/^hop \([^ ]*\) \([^ ]*\) .*/untimed \2/
