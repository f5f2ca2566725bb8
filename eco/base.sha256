2df5b7a119b5d61533e2bd4c45a8ae816889e67c814c352d4facfcad1ed7c9e3  8_final.def
045435720c37b3e017d7611c2432d4a86edf9f944fd1e15b2778a40cccf752d0  spares.tsv
