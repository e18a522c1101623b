#!/usr/bin/env python3

import re
import sys

# the elaborator takes no concurrent assertions, so each same-cycle one becomes a kept wire that the miter assumes.
# it is assumed in reset too, because a free input in reset (a pop without may_pop) can load a register that has
# no reset in one copy only
ASSERTION = re.compile(r'(?:(\w+)\s*:\s*)?assert\s+property\s*\(\s*@\(posedge\s+(\w+)\)\s*disable\s+iff\s*'
                       r'\(\s*!\s*(\w+)\s*\)(.*?)\)\s*;', re.S)
UNSUPPORTED = ('$past', '$stable', '$rose', '$fell', '|=>', '##', '$isunknown')


def rewrite(match, count, dropped):
    label, body = match.group(1), match.group(4).strip()
    name = 'assume_%s' % (label or count[0])
    count[0] += 1
    if any(token in body for token in UNSUPPORTED):
        dropped.append(name)
        return '/* %s not assumed */' % name
    body = re.sub(r'\$onehot0\(([^()]*)\)', r'($countones(\1) <= 1)', body)
    if '|->' in body:
        condition, consequence = body.split('|->', 1)
        body = '!(%s) || (%s)' % (condition.strip(), consequence.strip())
    return '(* keep *) logic %s;\n  assign %s = %s;' % (name, name, body)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    count, dropped = [0], []
    text = ASSERTION.sub(lambda match: rewrite(match, count, dropped), text)
    open(target, 'w').write(text)
    if dropped:
        print('%s: not assumed (past values or unknowns): %s' % (source, ' '.join(dropped)))


if __name__ == '__main__':
    main()
