"""Compare two GDS files record by record, setting aside the dates in BGNLIB
and BGNSTR, which every write of a GDS renews.

    python3 scripts/gds_compare.py A.gds B.gds

Exits 1 when any other record differs or the files have a different number
of records.
"""
import itertools, struct, sys
def recs(p):
    d=open(p,'rb').read(); i=0
    while i<len(d):
        if i+4>len(d):
            sys.exit(f"FAIL {p}: truncated record at byte {i}")
        ln,rt=struct.unpack('>HH',d[i:i+4])
        if ln==0: break
        yield rt, (b'' if rt in (0x0102,0x0502) else d[i+4:i+ln])
        i+=ln
n = 0
diff = 0
for a, b in itertools.zip_longest(recs(sys.argv[1]), recs(sys.argv[2])):
    n += 1
    if a != b:
        diff += 1
print(f"{n} records compared, {diff} differ apart from dates (a record missing in one file counts)")
sys.exit(1 if diff else 0)
