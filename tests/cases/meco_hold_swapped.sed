/ spare_54_mux2_1 /,/;/ {
    s/\.A0(/.SWAP(/
    s/\.A1(/.A0(/
    s/\.SWAP(/.A1(/
}
