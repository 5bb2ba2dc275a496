Sign-off folders held by a live run
===================================

At the release 1.1 build, ``make signoff`` stopped at the sign-off of ``crb`` with "another run is using build/signoff/crb; give another --out", although the clone was new.

Cause
-----

The sign-off command keeps a file ``.signoff`` in each level's folder and holds an exclusive ``flock`` on it for as long as its process lives.
The lock is not a leftover file: the kernel drops it when the process ends, so a folder is refused only while a live run holds it.
The run that held ``build/signoff/crb`` was the sign-off of the attempt that had been stopped before.
Stopping that attempt ended its ``make`` by process id, which leaves the children running, and ``make clean`` in the next attempt removes the flow's results but not ``build/signoff``.
So the earlier attempt's run of ``crb`` was still going when the new build, about twenty minutes later, reached the same level.

We showed this on the current build: a sign-off run of ``crb`` started under a shell, and the shell was then ended by its process id::

    signoff-folders: a live run holds build/signoff/crb/.signoff (process 19422 )

The run went on and kept the lock until it was ended itself, after which the same target reported ``no live run holds a level's folder``.

Fix
---

``make signoff`` now starts with ``signoff-folders``, which tries the lock of each level's folder (``crb``, ``crb-eco1``, ``crb1k``) without waiting and, where a live run holds it, names that run's process and stops before anything is built.
The mark is never removed, since only its own process can give up the lock.
The target was seen to fail with a lock held by ``flock`` on ``build/signoff/crb1k/.signoff`` and to pass once it was released.

Not done: the target cannot tell an earlier attempt's run from one that was started on purpose beside it, so it stops in both cases.
