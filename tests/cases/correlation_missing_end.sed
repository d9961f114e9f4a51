# Flat timing's first top hold end at FF in functional mode loses its slack, as when a session finds no path to it
0,/^top\thold\tff\tfunc\t/s/^\(top\thold\tff\tfunc\t[^\t]*\t\)[^\t]*/\1missing/
