s/^worst_hold\( *\)[0-9.-]*/worst_hold\10.049/
