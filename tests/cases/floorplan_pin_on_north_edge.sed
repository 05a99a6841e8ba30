# dl_valid moved from the east edge to the north edge, west of the keep-out
/^    - dl_valid /,/;$/ s/+ \(PLACED\|FIXED\) ( -*[0-9]* -*[0-9]* ) [A-Z]*/+ FIXED ( 100000 99999999 ) S/
