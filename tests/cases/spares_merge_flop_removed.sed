# finding: spares at merge: 1 of 2 sg13g2_dfrbpq_1
/^ *- spare_merge_dfrbpq_1_2 sg13g2_dfrbpq_1 /d
