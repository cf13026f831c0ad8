# ==============================================================================
# reachable_qualities.py : every quality the softmax method can produce
# ==============================================================================

import itertools
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import jbc_model as model

LOGIT_SPAN    = 256
LOSING_LOGITS = model.LOGITS - 1


def term_values():
    return sorted({model.exp_term(d) for d in range(LOGIT_SPAN)})


def reachable_qualities():
    """Qualities over every set of three losing terms next to the winner's 2032.

    Every d in 0..255 is reachable for each losing channel on its own (m = 127
    and logit = 127 - d), so the three terms are independent.
    """
    qualities = set()
    for others in itertools.combinations_with_replacement(term_values(), LOSING_LOGITS):
        qualities.add(model.quality_of_terms([model.WINNER_TERM, *others]))
    return sorted(qualities)



def main():
    qualities = reachable_qualities()
    print(" ".join(str(q) for q in qualities))
    print(f"{len(qualities)} qualities")


if __name__ == "__main__":
    main()
