/*
 * Periodic malloc_trim for the router's process (loaded with LD_PRELOAD).
 *
 * The detailed router builds one worker for each window of a pass, keeps a
 * checkerboard group of them until the group ends and then frees them. The
 * C library keeps the freed memory in its per-thread arenas, so the
 * process's resident memory grows to the sum of the groups' high-water
 * marks and stays there. malloc_trim(0) hands the arenas' free pages back
 * to the system. A thread started at load time calls it every
 * L2X_TRIM_SECONDS seconds (default 20; 0 turns it off). It changes no
 * allocation the program makes, only which free pages stay resident.
 *
 * LD_PRELOAD stays in the environment, since the openroad command is a
 * shell script that starts the program itself; a program that the router
 * starts gets the thread too, which costs it nothing.
 */
#define _GNU_SOURCE
#include <malloc.h>
#include <pthread.h>
#include <stdio.h>
#include <stdlib.h>
#include <unistd.h>

static unsigned trim_seconds = 20;

static void *trim_loop(void *unused)
{
    (void)unused;
    for (;;) {
        sleep(trim_seconds);
        malloc_trim(0);
    }
    return NULL;
}

__attribute__((constructor)) static void trim_start(void)
{
    const char *text = getenv("L2X_TRIM_SECONDS");
    if (text != NULL) {
        char *end = NULL;
        long value = strtol(text, &end, 10);
        if (end == text || *end != '\0' || value < 0 || value > 3600) {
            fprintf(stderr, "malloc_trim: L2X_TRIM_SECONDS=%s is not 0 to 3600\n", text);
            exit(2);
        }
        trim_seconds = (unsigned)value;
    }
    if (trim_seconds == 0) {
        return;
    }
    pthread_t thread;
    if (pthread_create(&thread, NULL, trim_loop, NULL) != 0) {
        fprintf(stderr, "malloc_trim: cannot start the trim thread\n");
        exit(2);
    }
    pthread_detach(thread);
    fprintf(stderr, "malloc_trim: trimming the heap every %u s\n", trim_seconds);
}
